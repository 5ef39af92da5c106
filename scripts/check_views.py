#!/usr/bin/env python3
"""Hand-off views against the routed block"""

import argparse
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = {"slow": "ss", "fast": "ff"}
INPUTS = ["ch_rd_data[0]", "msh_wb_data[100]"]
OUTPUTS = ["ch_cmd_wr_data[0]", "msh_rsp_data[5]"]
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
SIDES = [("ch_", "south"), ("msh_", "north"), ("", "west")]
TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")

# 5 ps: above the 1 to 2 ps of load-table interpolation, below the 8 ps hold uncertainty
TOLERANCE = 5.0


class Unreadable(Exception):
    pass


def read_liberty(path):
    """Return {(pin, timing_type, table): (index, values)}."""
    arcs = {}
    pin = kind = table = None
    index = []
    with open(path) as liberty:
        for line in liberty:
            if match := re.match(r'\s*pin\("(.+)"\)', line):
                pin, kind, table = match.group(1), None, None
            elif match := re.match(r"\s*timing_type : (\w+)\s*;", line):
                kind = match.group(1)
            elif match := re.match(r"\s*(\w+)\((?:template_\d+|scalar)\)", line):
                table, index = match.group(1), []
            elif match := re.match(r'\s*index_1\("([^"]+)"\)', line):
                index = [float(number) for number in match.group(1).split(",")]
            elif match := re.match(r'\s*values\("([^"]+)"\)', line):
                if table in TABLES:
                    arcs[(pin, kind, table)] = (index, [float(number) for number in match.group(1).split(",")])
    if not arcs:
        raise Unreadable(f"{path} holds no timing arcs")
    return arcs


def scaled_copy(path, pin, factor, folder):
    """Write a copy of a Liberty file with one pin's arcs scaled."""
    copy = os.path.join(folder, os.path.basename(path))
    current = table = None
    scaled = 0
    with open(path) as liberty, open(copy, "w") as output:
        for line in liberty:
            if match := re.match(r'\s*pin\("(.+)"\)', line):
                current = match.group(1)
            elif match := re.match(r"\s*(\w+)\((?:template_\d+|scalar)\)", line):
                table = match.group(1)
            elif current == pin and table in TABLES and (match := re.match(r'(\s*values\(")([^"]+)(".*)', line, re.S)):
                numbers = ",".join(f"{float(number) * factor:.5f}" for number in match.group(2).split(","))
                line = f"{match.group(1)}{numbers}{match.group(3)}"
                scaled += 1
            output.write(line)
    if not scaled:
        raise Unreadable(f"{path} has no arc on {pin} to scale")
    print(f"check-views: {copy} has the {scaled} tables of {pin} scaled by {factor}")
    return copy


def read_lef(path):
    """Return the size, the pins {name: {use, shapes}} and the obstructions."""
    size = None
    pins = {}
    obstructions = []
    section = pin = layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                section, pin = "pin", words[1]
                pins[pin] = {"use": None, "shapes": []}
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "USE" and section == "pin":
                pins[pin]["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                shape = (layer, tuple(float(number) for number in words[1:5]))
                (pins[pin]["shapes"] if section == "pin" else obstructions).append(shape)
            elif words[0] == "END" and len(words) > 1 and section == "pin" and words[1] == pin:
                section = None
            elif words[0] == "END" and len(words) == 1 and section == "obs":
                section = None
    if size is None:
        raise Unreadable(f"{path} gives no SIZE")
    return size, pins, obstructions


def block_figures(args, corner, sdc):
    """Run scripts/port_timing.tcl on the routed block and return its lines."""
    for path in (args.database, args.spef, sdc):
        if not os.path.isfile(path):
            raise Unreadable(f"{path} is missing")
    environment = dict(os.environ, DATABASE=args.database, SPEF=args.spef, CORNER=corner, VIEW_SDC=sdc,
                       INPUTS=" ".join(INPUTS), OUTPUTS=" ".join(OUTPUTS), THREADS=str(args.threads),
                       BLOCK=args.block)
    environment.setdefault("FLOW_DIR", os.path.join(ROOT, "flow"))
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", os.path.join(ROOT, "scripts/port_timing.tcl")],
                            env=environment, capture_output=True, text=True)
    output = result.stdout.splitlines()
    if result.returncode != 0 or not any(line.startswith("output_max") for line in output):
        errors = [line for line in output + result.stderr.splitlines() if "ERROR" in line or line.startswith("Error")]
        raise Unreadable("scripts/port_timing.tcl failed:\n" + "\n".join(errors[:5] or output[-10:]))
    return [line.split() for line in output if line.strip() and not line.startswith("[")]


def sdc_load(path, port):
    with open(path) as sdc:
        for line in sdc:
            if match := re.match(r"set_load -pin_load (\S+) \[get_ports \{(.+)\}\]", line):
                if match.group(2) == port:
                    return float(match.group(1))
    raise Unreadable(f"{path} sets no load on {port}")


def interpolate(index, values, load):
    """Interpolate a load table linearly, as the timer does."""
    for number in range(len(index) - 1):
        if load <= index[number + 1] or number == len(index) - 2:
            low, high = index[number], index[number + 1]
            return values[number] + (load - low) / (high - low) * (values[number + 1] - values[number])
    return values[0]


def compare_timing(corner, tag, liberty, sdc, lines):
    """Print each compared arc and return the number over the tolerance."""
    arcs = read_liberty(liberty)
    block = {(words[0], words[1], words[2]): float(words[3]) for words in lines
             if words[0] in ("setup", "hold", "output_max", "output_min")}
    rows = []
    for port in INPUTS:
        for check in ("setup", "hold"):
            for transition in ("rise", "fall"):
                key = (port, f"{check}_rising", f"{transition}_constraint")
                if key not in arcs:
                    raise Unreadable(f"{liberty} has no {check} arc on {port}")
                rows.append((f"{check} {port} {transition}", arcs[key][1][0], block[(check, port, transition)]))
    notes = []
    for port in OUTPUTS:
        load = sdc_load(sdc, port)
        for transition in ("rise", "fall"):
            key = (port, "rising_edge", f"cell_{transition}")
            if key not in arcs:
                raise Unreadable(f"{liberty} has no clock-to-output arc on {port}")
            model = interpolate(*arcs[key], load)
            rows.append((f"clock-to-output {port} {transition}", model, block[("output_max", port, transition)]))
            early = block[("output_min", port, transition)]
            notes.append(f"note: {tag} {port} {transition}: the model holds the late clock-to-output, "
                         f"{model - early:.1f} ps above the block's early one ({early:.1f} ps) at {load:g} fF")

    misses = 0
    print(f"{'corner':6} {'arc':42} {'model ps':>9} {'block ps':>9} {'diff ps':>8}  result")
    for name, model, measured in rows:
        difference = round(model - measured, 2) + 0.0
        passed = abs(difference) <= TOLERANCE
        misses += not passed
        print(f"{tag:6} {name:42} {model:9.2f} {measured:9.2f} {difference:8.2f}  {'PASS' if passed else 'FAIL'}")
    for note in notes:
        print(note)
    return misses


def compare_lef(path, lines):
    """Print each abstract check and return the number failed."""
    size, pins, obstructions = read_lef(path)
    outline = next(((float(words[1]), float(words[2])) for words in lines if words[0] == "outline"), None)
    if outline is None:
        raise Unreadable("scripts/port_timing.tcl printed no outline")
    placed = {}
    for words in lines:
        if words[0] == "pin":
            placed.setdefault(words[1], []).append((words[2], tuple(float(number) for number in words[3:7])))
    straps = {(words[1], words[2]): int(words[3]) for words in lines if words[0] == "straps"}
    results = []

    # Compare the outline
    results.append((size == outline, f"outline {size[0]:.3f} x {size[1]:.3f} um, database {outline[0]:.3f} x {outline[1]:.3f} um"))

    # Compare every signal pin with the database, and its edge with the floorplan
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(placed) - set(signals))
    extra = sorted(set(signals) - set(placed))
    results.append((not missing and not extra,
                    f"{len(signals)} signal pins, database {len(placed)}"
                    + (f", missing {' '.join(missing[:5])}" if missing else "")
                    + (f", not in the database {' '.join(extra[:5])}" if extra else "")))
    moved = [name for name in signals if name in placed and sorted(signals[name]["shapes"]) != sorted(placed[name])]
    results.append((not moved, f"pin shapes and layers as placed, {len(moved)} differ {' '.join(moved[:5])}"))
    counts = {}
    wrong = []
    for name, pin in signals.items():
        expected = next(side for prefix, side in SIDES if name.startswith(prefix))
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            if x0 <= 0.0:
                side = "west"
            elif x1 >= size[0]:
                side = "east"
            elif y0 <= 0.0:
                side = "south"
            elif y1 >= size[1]:
                side = "north"
            else:
                side = "inside"
            counts[side] = counts.get(side, 0) + 1
            if side != expected:
                wrong.append(f"{name} on {side}")
    results.append((not wrong, "pin sides " + ", ".join(f"{side} {count}" for side, count in sorted(counts.items()))
                    + (f", misplaced {' '.join(wrong[:5])}" if wrong else "")))

    # Check the obstructions: the whole outline on each signal layer and nothing above
    whole = (0.0, 0.0, size[0], size[1])
    covered = [layer for layer in SIGNAL_LAYERS if (layer, whole) in obstructions]
    others = sorted({layer for layer, rect in obstructions if layer not in SIGNAL_LAYERS})
    results.append((covered == SIGNAL_LAYERS and not others,
                    f"obstructions over the outline on {' '.join(covered) or 'no layer'}"
                    + (f", also on {' '.join(others)}" if others else "")))

    # Check the supply pins against the straps
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(net, {"use": None, "shapes": []})
        found = {layer: sum(1 for shape in pin["shapes"] if shape[0] == layer) for layer in SUPPLY_LAYERS}
        expected = {layer: straps.get((net, layer), 0) for layer in SUPPLY_LAYERS}
        results.append((pin["use"] == use and found == expected and all(expected.values()),
                        f"supply pin {net} (USE {pin['use']}): "
                        + ", ".join(f"{layer} {found[layer]} of {expected[layer]} straps" for layer in SUPPLY_LAYERS)))

    for passed, text in results:
        print(f"{'PASS' if passed else 'FAIL'}  lef: {text}")
    return sum(1 for passed, text in results if not passed)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", help="routed database (final.odb)")
    parser.add_argument("spef", help="its parasitics (final.spef)")
    parser.add_argument("views", help="folder of the hand-off views")
    parser.add_argument("--block", default="lionfish_dcc")
    parser.add_argument("--threads", default=os.environ.get("THREADS", "4"))
    parser.add_argument("--scale-arc", metavar="PIN=FACTOR",
                        help="check copies of the Liberty views with this pin's arcs scaled")
    args = parser.parse_args()

    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for corner, tag in CORNERS.items():
            liberty = os.path.join(args.views, f"{args.block}_{tag}.lib")
            sdc = os.path.join(args.views, f"{args.block}_func_{tag}.sdc")
            if not os.path.isfile(liberty):
                raise Unreadable(f"{liberty} is missing")
            if args.scale_arc:
                pin, factor = args.scale_arc.rsplit("=", 1)
                liberty = scaled_copy(liberty, pin, float(factor), folder)
            print(f"check-views: timing {args.database} at the {corner} corner with {sdc}", flush=True)
            lines = block_figures(args, corner, sdc)
            print(f"check-views: comparing {liberty}")
            failed += compare_timing(corner, tag, liberty, sdc, lines)
            if corner == "slow":
                lef = os.path.join(args.views, f"{args.block}.lef")
                print(f"check-views: comparing {lef}")
                failed += compare_lef(lef, lines)
    return failed


if __name__ == "__main__":
    try:
        failed = main()
    except (Unreadable, OSError, ValueError, KeyError) as error:
        print(f"check-views: {error}")
        print("check-views: FAIL")
        sys.exit(1)
    print(f"check-views: {'PASS' if not failed else f'FAIL, {failed} checks'}")
    sys.exit(0 if not failed else 1)
