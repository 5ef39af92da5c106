#!/usr/bin/env python3
"""Cell counts, SLVT share and hold-buffer area of a database."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PHYSICAL_CELLS = ("FILLER", "DECAP", "TAPCELL")
SLVT_SUFFIX = "_SL"
DELAY_CELLS = "HB"
PLACED = {"PLACED", "FIRM", "LOCKED", "COVER"}

# limits of the specification
SLVT_LIMIT = 25.0
HOLD_BUFFER_LIMIT = 10.0

# repair_timing -hold names each buffer it inserts hold<N>
HOLD_BUFFER_NAME = re.compile(r"hold\d+")


class Unreadable(Exception):
    pass


def dump_instances(odb, threads):
    """Run the OpenROAD dump and return its lines."""
    if not os.path.isfile(odb):
        raise Unreadable(f"database {odb} is missing")
    with tempfile.TemporaryDirectory() as folder:
        dump = os.path.join(folder, "instances.tsv")
        environment = dict(os.environ, ODB=os.path.abspath(odb), DUMP=dump, THREADS=str(threads))
        result = subprocess.run(
            ["openroad", "-no_init", "-no_splash", "-exit", f"{ROOT}/scripts/check_cells.tcl"],
            env=environment, capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(dump):
            output = (result.stdout + result.stderr).splitlines()
            errors = [line for line in output if "ERROR" in line or line.startswith("Error")]
            shown = "\n".join(errors[:5] or output[-10:])
            raise Unreadable(f"the OpenROAD dump of {odb} failed:\n{shown}")
        return open(dump).read().splitlines()


def read_dump(lines):
    core = None
    instances = []
    count = None
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "core" and len(fields) == 3:
            core = float(fields[1]) * float(fields[2])
        elif fields[0] == "instance" and len(fields) == 6:
            master, area, block, status, name = fields[1:]
            instances.append((name, master, float(area), block == "1", status))
        elif fields[0] == "end" and len(fields) == 2:
            count = int(fields[1])
        else:
            raise Unreadable(f"line {number} of the dump is not understood: {line[:80]}")
    if core is None or core <= 0.0:
        raise Unreadable("the dump gives no core area")
    if count is None or count != len(instances):
        raise Unreadable("the dump is incomplete")
    return core, instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", nargs="?", default="build/lionfish_dcc/final.odb")
    parser.add_argument("--threads", default=os.environ.get("THREADS", "4"))
    arguments = parser.parse_args()
    print(f"check-cells: reading {arguments.odb}", flush=True)

    core_area, instances = read_dump(dump_instances(arguments.odb, arguments.threads))

    # Sort the instances
    cells = [item for item in instances if not item[3] and not item[1].startswith(PHYSICAL_CELLS)]
    physical = [item for item in instances if not item[3] and item[1].startswith(PHYSICAL_CELLS)]
    macros = [item for item in instances if item[3]]
    unplaced = [item for item in instances if item[4] not in PLACED]
    if not cells:
        raise Unreadable("the database holds no standard cells")

    cell_area = sum(item[2] for item in cells)
    macro_area = sum(item[2] for item in macros)
    slvt = [item for item in cells if item[1].endswith(SLVT_SUFFIX)]
    hold_buffers = [item for item in cells if HOLD_BUFFER_NAME.fullmatch(item[0])]
    delay_cells = [item for item in cells if item[1].startswith(DELAY_CELLS)]
    hold_area_cells = {item[0]: item[2] for item in hold_buffers + delay_cells}
    hold_area = sum(hold_area_cells.values())
    slvt_share = 100.0 * len(slvt) / len(cells)
    hold_share = 100.0 * hold_area / cell_area
    utilization = 100.0 * (cell_area + macro_area) / core_area

    # Print the table
    rows = [
        ("standard cells, without fill, decap and tap", f"{len(cells)}", "", ""),
        ("macros", f"{len(macros)}", "", ""),
        ("fill, decap and tap cells", f"{len(physical)}", "", ""),
        ("instances not placed", f"{len(unplaced)}", "0", "PASS" if not unplaced else "FAIL"),
        ("standard-cell area (um2)", f"{cell_area:.1f}", "", ""),
        ("macro area (um2)", f"{macro_area:.1f}", "", ""),
        ("SLVT cells", f"{len(slvt)}", "", ""),
        ("SLVT share of standard cells (%)", f"{slvt_share:.2f}", f"<= {SLVT_LIMIT:g}",
         "PASS" if slvt_share <= SLVT_LIMIT else "FAIL"),
        ("hold buffers from repair_timing", f"{len(hold_buffers)}", "", ""),
        ("delay cells HB*", f"{len(delay_cells)}", "", ""),
        ("hold-buffer and delay-cell area (um2)", f"{hold_area:.1f}", "", ""),
        ("hold-buffer share of standard-cell area (%)", f"{hold_share:.2f}",
         f"< {HOLD_BUFFER_LIMIT:g}", "PASS" if hold_share < HOLD_BUFFER_LIMIT else "FAIL"),
        ("core utilization, cells and macros (%)", f"{utilization:.2f}", "", ""),
    ]
    print(f"{'item':46s} {'value':>10s} {'limit':>7s}  result")
    for item, value, limit, result in rows:
        print(f"{item:46s} {value:>10s} {limit:>7s}  {result}")
    for item in unplaced[:5]:
        print(f"check-cells: {item[0]} ({item[1]}) is {item[4]}")
    return all(row[3] != "FAIL" for row in rows)


if __name__ == "__main__":
    try:
        passed = main()
    except (Unreadable, OSError, ValueError) as error:
        print(f"check-cells: {error}")
        print("check-cells: FAIL")
        sys.exit(1)
    print(f"check-cells: {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)
