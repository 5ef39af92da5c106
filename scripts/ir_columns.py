#!/usr/bin/env python3
"""Static IR drop of each SRAM column on its own, from the sign-off command's ir results.

The sign-off command's ir check gives the worst drop of each rail over the whole block. This
script splits the same solution into regions: each SRAM column (the x range of its SRAMs and
their halo, over the core's height) and the rest of the core, and prints the worst drop of
each rail in each region, in percent of the supply. It fails on a missing or unreadable file,
on a region with no node, and on any region over the limit.

    ir_columns.py IR_DIR FINAL_DEF MACRO_LEF [--limit 3.0] [--halo 3.024]
"""

import argparse
import csv
import re
import sys
from pathlib import Path


def fail(message):
    print(f"ir-columns: FAIL: {message}")
    sys.exit(1)


def supply_voltage(log):
    """The supply voltage that the solver reports for a power rail."""
    match = re.search(r"^Supply voltage\s*:\s*([0-9.eE+-]+)\s*V", log.read_text(), re.M)
    if not match:
        fail(f"{log}: no supply voltage")
    return float(match.group(1))


def macro_size(lef):
    """Width and height of the one macro in a LEF file, in um."""
    match = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", lef.read_text(), re.M)
    if not match:
        fail(f"{lef}: no SIZE")
    return float(match.group(1)), float(match.group(2))


def macros(def_file, master):
    """Lower left corner of every instance of a master in a DEF file, in um."""
    text = def_file.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"{def_file}: no UNITS")
    scale = float(units.group(1))
    found = re.findall(rf"^\s*- (\S+) {re.escape(master)} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not found:
        fail(f"{def_file}: no {master}")
    return [(name, int(x) / scale, int(y) / scale) for name, x, y in found]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("ir_dir", type=Path)
    parser.add_argument("final_def", type=Path)
    parser.add_argument("macro_lef", type=Path)
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply")
    parser.add_argument("--halo", type=float, default=3.024, help="um beside each SRAM")
    args = parser.parse_args()

    for path in (args.ir_dir, args.final_def, args.macro_lef):
        if not path.exists():
            fail(f"{path} is missing")
    found = re.search(r"^MACRO\s+(\S+)", args.macro_lef.read_text(), re.M)
    if not found:
        fail(f"{args.macro_lef}: no MACRO")
    master = found.group(1)
    width, _ = macro_size(args.macro_lef)

    # Columns: SRAMs that share an x position
    columns = {}
    for name, x, _ in macros(args.final_def, master):
        columns.setdefault(round(x, 3), []).append(name)
    regions = []
    for x in sorted(columns):
        label = "column at x %.1f um (%s)" % (x, ", ".join(sorted(columns[x])))
        regions.append((label, x - args.halo, x + width + args.halo))

    supply = supply_voltage(args.ir_dir / "VDD.log")
    failed = False
    for rail in ("VDD", "VSS"):
        path = args.ir_dir / f"{rail}.voltage.csv"
        if not path.exists():
            fail(f"{path} is missing")
        worst = {}
        with path.open() as handle:
            rows = csv.DictReader(handle)
            for needed in ("Instance", "X location", "Y location", "Voltage"):
                if needed not in (rows.fieldnames or []):
                    fail(f"{path}: no column {needed}")
            for row in rows:
                try:
                    x = float(row["X location"])
                    y = float(row["Y location"])
                    volts = float(row["Voltage"])
                except (TypeError, ValueError):
                    fail(f"{path}: unreadable line {rows.line_num}")
                drop = supply - volts if rail == "VDD" else volts
                region = next((label for label, x0, x1 in regions if x0 <= x <= x1), "rest of the core")
                if region not in worst or drop > worst[region][0]:
                    worst[region] = (drop, x, y, row["Instance"])
        for label in [label for label, _, _ in regions] + ["rest of the core"]:
            if label not in worst:
                fail(f"{rail}: no node in the {label}")
            drop, x, y, instance = worst[label]
            percent = 100.0 * drop / supply
            verdict = "pass" if percent <= args.limit else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{rail} {label}: worst {percent:.2f}% ({1000 * drop:.1f} mV) at ({x:.1f}, {y:.1f}) um, "
                  f"{instance}: {verdict}")
    if failed:
        print(f"ir-columns: FAIL: a region drops more than {args.limit}%")
        sys.exit(1)
    print(f"ir-columns: every region within {args.limit}%")


if __name__ == "__main__":
    main()
