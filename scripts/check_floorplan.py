#!/usr/bin/env python3
"""Floorplan and scan checks of Lionfish-DCC."""

import argparse
import glob
import os
import re
import sys

# targets of the floorplan
ASPECT = 1.5
ASPECT_TOLERANCE = 0.02
UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 2.0
PIN_SIDES = [
    ("ch_*", "south"),
    ("msh_*", "north"),
    ("clk_*", "west"),
    ("rst_*", "west"),
    ("ring_*", "west"),
    ("scan_*", "west"),
]
SUPPLY_NETS = {"VDD", "VSS"}
ROW_HEIGHT = 0.270
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")
SCAN_FLOP = "SDFH"
PASS_THROUGH = {"BUF": ("A", "Y"), "INV": ("A", "Y"), "HB": ("A", "Y"), "DLL": ("D", "Q")}

# pin edge of a macro whose pins lie on its west edge, by DEF orientation
PIN_EDGE_BY_ORIENT = {"N": "west", "FS": "west", "FN": "east", "S": "east"}


class Unreadable(Exception):
    pass


def glob_match(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def read_settings(path):
    """Read the plain 'set NAME VALUE' lines of a Tcl settings file."""
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^set (\w+) (\{.*?\}|\S+)[ \t]*$", text, re.M | re.S):
        value = match.group(2)
        if value.startswith("{"):
            value = value[1:-1].split()
        settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    """Size of every LEF macro, and the edges that its signal pins touch."""
    sizes = {}
    pin_edges = {}
    for path in paths:
        macro = None
        in_pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pin_edges[macro] = set()
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                in_pin = words[1]
            elif words[0] == "USE" and in_pin and words[1].rstrip(";") in ("POWER", "GROUND"):
                in_pin = None
            elif words[0] == "RECT" and in_pin and macro in sizes:
                x1 = float(words[1])
                x2 = float(words[3])
                width = sizes[macro][0]
                if x1 <= 0.0:
                    pin_edges[macro].add("west")
                elif x2 >= width:
                    pin_edges[macro].add("east")
                else:
                    pin_edges[macro].add("inside")
            elif words[0] == "END" and len(words) > 1 and words[1] == in_pin:
                in_pin = None
    return sizes, pin_edges


def def_statements(text, section):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.M | re.S)
    if not match:
        return []
    return [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise Unreadable("%s has no UNITS or DIEAREA" % path)
    scale = float(units.group(1))
    design["die"] = [int(value) / scale for value in die.groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = [int(value) for value in match.groups()]
        rows.append((x / scale, y / scale, (x + count_x * step_x) / scale, y / scale + ROW_HEIGHT))
    if not rows:
        raise Unreadable("%s has no rows" % path)
    design["rows"] = rows

    components = {}
    for item in def_statements(text, "COMPONENTS"):
        words = item.split()
        name, master = words[1], words[2]
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
        if placed:
            location = (int(placed.group(2)) / scale, int(placed.group(3)) / scale)
            components[name] = (master, placed.group(1), location, placed.group(4))
        else:
            components[name] = (master, "UNPLACED", None, None)
    if not components:
        raise Unreadable("%s has no components" % path)
    design["components"] = components

    pins = {}
    for item in def_statements(text, "PINS"):
        words = item.split()
        layer = re.search(r"\+ LAYER (\S+)", item)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        pins[words[1]] = (layer.group(1) if layer else None,
                          (int(placed.group(1)) / scale, int(placed.group(2)) / scale) if placed else None)
    design["pins"] = pins

    special_layers = {}
    for item in def_statements(text, "SPECIALNETS"):
        name = item.split()[1]
        special_layers[name] = set(re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD) (\w+)", item))
    design["special_layers"] = special_layers

    blockages = []
    match = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for item in (match.group(1).split(";") if match else []):
        rect = re.search(r"- PLACEMENT .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        if rect:
            blockages.append(tuple(int(value) / scale for value in rect.groups()))
    design["blockages"] = blockages

    nets = {}
    net_layers = {}
    for item in def_statements(text, "NETS"):
        name = item.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
        net_layers[name] = set(re.findall(r"(?:ROUTED|NEW|FIXED) (\w+)", item))
    design["nets"] = nets
    design["net_layers"] = net_layers
    return design


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, good, figure):
        print("%s  %-24s %s" % ("PASS" if good else "FAIL", name, figure), flush=True)
        if good:
            self.passed += 1
        else:
            self.failed += 1


def cell_box(design, sizes, name):
    master, _, location, orient = design["components"][name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (location[0], location[1], location[0] + width, location[1] + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def check_outline(checker, design):
    x1, y1, x2, y2 = design["die"]
    aspect = (x2 - x1) / (y2 - y1)
    good = abs(aspect / ASPECT - 1.0) <= ASPECT_TOLERANCE
    checker.report("outline aspect", good, "%.3f:1 (%.2f x %.2f um), target %.1f:1 within %d%%"
                   % (aspect, x2 - x1, y2 - y1, ASPECT, ASPECT_TOLERANCE * 100))


def check_utilization(checker, design, sizes):
    cell_area = 0.0
    macro_area = 0.0
    for master, _, _, _ in design["components"].values():
        if master not in sizes:
            raise Unreadable("no LEF size for %s" % master)
        area = sizes[master][0] * sizes[master][1]
        if master.startswith("fakeram"):
            macro_area += area
        elif not master.startswith(PHYSICAL_CELLS):
            cell_area += area
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (cell_area + macro_area) / core_area
    good = abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE
    checker.report("starting utilization", good, "%.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.0f%% within %.0f points"
                   % (utilization, cell_area, macro_area, core_area, UTILIZATION, UTILIZATION_TOLERANCE))


def check_halos(checker, design, sizes, settings, legal):
    halo_x = float(settings["macro_halo_x"])
    halo_y = float(settings["macro_halo_y"])
    macros = [name for name, value in design["components"].items() if value[0].startswith("fakeram")]
    keepouts = []
    for name in macros:
        box = cell_box(design, sizes, name)
        keepouts.append((box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y))
    unblocked = [keepout for keepout in keepouts if not any(
        b[0] <= keepout[0] + 1e-3 and b[1] <= keepout[1] + 1e-3 and b[2] >= keepout[2] - 1e-3 and b[3] >= keepout[3] - 1e-3
        for b in design["blockages"])]
    rows_inside = sum(1 for row in design["rows"] for keepout in keepouts if overlaps(row, keepout))

    # Judge the cells only once they are legalized; a global placement still overlaps the macros
    intruders = []
    if legal:
        for name, (master, status, location, _) in design["components"].items():
            if location is None or master.startswith("fakeram"):
                continue
            box = cell_box(design, sizes, name)
            if any(overlaps(box, keepout) for keepout in keepouts):
                intruders.append(name)
    good = not intruders and not unblocked and rows_inside == 0 and len(macros) == 8
    figure = "%d macros, halo %.3f x %.3f um, %d halos unblocked, %d rows inside" % (
        len(macros), halo_x, halo_y, len(unblocked), rows_inside)
    if legal:
        figure += ", %d cells inside" % len(intruders)
    if intruders:
        figure += " (first %s)" % intruders[0]
    checker.report("macro keep-outs", good, figure)


def check_pin_sides(checker, design):
    x1, y1, x2, y2 = design["die"]
    counts = {}
    wrong = []
    for name, (layer, location) in design["pins"].items():
        if name in SUPPLY_NETS:
            continue
        side = next((side for pattern, side in PIN_SIDES if glob_match(pattern, name)), None)
        if side is None or location is None:
            wrong.append(name)
            continue
        x, y = location
        edge = {"west": abs(x - x1), "east": abs(x - x2), "south": abs(y - y1), "north": abs(y - y2)}
        if min(edge.values()) > 1.0 or min(edge, key=edge.get) != side:
            wrong.append(name)
        counts[side] = counts.get(side, 0) + 1
    good = not wrong and counts
    figure = ", ".join("%s %d" % (side, counts[side]) for side in sorted(counts))
    if wrong:
        figure += "; %d off their edge (first %s)" % (len(wrong), wrong[0])
    checker.report("pin sides", good, figure)


def check_macro_orientation(checker, design, pin_edges, settings):
    macros = [(name, value) for name, value in design["components"].items() if value[0].startswith("fakeram")]
    columns = {}
    for name, (master, _, location, orient) in macros:
        if location is None:
            raise Unreadable("macro %s is not placed" % name)
        columns.setdefault(round(location[0], 1), []).append((name, master, orient))
    order = [columns[x] for x in sorted(columns)]
    plan = settings["macro_columns"]
    planned = [(plan[i], plan[i + 1]) for i in range(0, len(plan), 3)]
    faults = []
    if len(order) != len(planned):
        faults.append("%d columns, not %d" % (len(order), len(planned)))
    for index, (members, (column, pattern)) in enumerate(zip(order, planned)):
        wanted = "east" if index % 2 == 0 else "west"
        if len(members) != 2:
            faults.append("%s has %d macros" % (column, len(members)))
        for name, master, orient in members:
            edges = pin_edges.get(master, set())
            if edges != {"west"}:
                faults.append("%s has pins on %s" % (master, sorted(edges)))
                continue
            if not glob_match(pattern, name):
                faults.append("%s stands in column %s" % (name, column))
            if PIN_EDGE_BY_ORIENT.get(orient) != wanted:
                faults.append("%s %s faces %s, not %s" % (name, orient, PIN_EDGE_BY_ORIENT.get(orient, orient), wanted))
    figure = "%d columns, pins of each pair facing its channel" % len(order)
    if faults:
        figure = "; ".join(faults[:3]) + (" and %d more" % (len(faults) - 3) if len(faults) > 3 else "")
    checker.report("macro orientation", not faults, figure)


def check_layers(checker, design, settings):
    bottom, top = settings["signal_layers"]
    supply_only = settings["supply_only_layers"]
    allowed = {"M%d" % index for index in range(int(bottom[1:]), int(top[1:]) + 1)}
    faults = []
    if top != "M7":
        faults.append("signals routed up to %s" % top)
    for name, (layer, _) in design["pins"].items():
        if name not in SUPPLY_NETS and layer not in allowed:
            faults.append("pin %s on %s" % (name, layer))
    for name, layers in design["net_layers"].items():
        if layers & set(supply_only):
            faults.append("net %s on %s" % (name, sorted(layers & set(supply_only))))
    for name, layers in design["special_layers"].items():
        if name not in SUPPLY_NETS and layers & set(supply_only):
            faults.append("special net %s on %s" % (name, sorted(layers)))
    supply_layers = set().union(*[design["special_layers"].get(net, set()) for net in SUPPLY_NETS])
    if not set(supply_only) <= supply_layers:
        faults.append("supply straps missing on %s" % sorted(set(supply_only) - supply_layers))
    figure = "signals %s to %s, %s supply only" % (bottom, top, " and ".join(supply_only))
    if faults:
        figure = "; ".join(faults[:3]) + (" and %d more" % (len(faults) - 3) if len(faults) > 3 else "")
    checker.report("routing layers", not faults, figure)


def check_chains(checker, design, settings):
    chains = int(settings["scan_chains"])
    components = design["components"]
    loads = {}
    driver_net = {}
    for net, terminals in design["nets"].items():
        for instance, pin in terminals:
            loads.setdefault(net, []).append((instance, pin))
            driver_net[(instance, pin)] = net
    port_net = {pin: net for net, terminals in design["nets"].items() for instance, pin in terminals if instance == "PIN"}

    def scan_sinks(net, seen):
        """Scan inputs and scan_out ports reached from a net through buffers and latches."""
        found = []
        for instance, pin in loads.get(net, []):
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                continue
            master = components[instance][0]
            if master.startswith(SCAN_FLOP):
                if pin == "SI":
                    found.append((instance, pin))
                continue
            for prefix, (input_pin, output_pin) in PASS_THROUGH.items():
                if master.startswith(prefix) and pin == input_pin and instance not in seen:
                    seen.add(instance)
                    output = driver_net.get((instance, output_pin))
                    if output:
                        found += scan_sinks(output, seen)
        return found

    flops = {name for name, value in components.items() if value[0].startswith(SCAN_FLOP)}
    visited = {}
    lengths = []
    faults = []
    for chain in range(chains):
        start = port_net.get("scan_in[%d]" % chain)
        if start is None:
            faults.append("scan_in[%d] is unconnected" % chain)
            continue
        net = start
        length = 0
        while True:
            sinks = scan_sinks(net, set())
            if len(sinks) != 1:
                faults.append("chain %d forks or breaks after %d flops (%d next)" % (chain, length, len(sinks)))
                break
            instance, pin = sinks[0]
            if instance == "PIN":
                if pin != "scan_out[%d]" % chain:
                    faults.append("chain %d ends on %s" % (chain, pin))
                break
            if instance in visited:
                faults.append("%s is on chains %d and %d" % (instance, visited[instance], chain))
                break
            visited[instance] = chain
            length += 1
            net = driver_net.get((instance, "QN"))
        lengths.append(length)
    missing = flops - set(visited)
    if missing:
        faults.append("%d scan flops on no chain (first %s)" % (len(missing), sorted(missing)[0]))
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append("lengths %d to %d" % (min(lengths), max(lengths)))
    figure = "%d chains of %s flops, %d scan flops" % (
        len(lengths), "%d to %d" % (min(lengths), max(lengths)) if lengths else "no", len(flops))
    if faults:
        figure = "; ".join(faults[:3]) + (" and %d more" % (len(faults) - 3) if len(faults) > 3 else "")
    checker.report("scan chains", not faults and len(lengths) == chains, figure)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("floorplan", help="DEF written by the floorplan step")
    parser.add_argument("placed", help="DEF written after global or detailed placement")
    parser.add_argument("--global-placement", action="store_true",
                        help="the placed DEF is not legalized yet, so cells are not judged against the halos")
    parser.add_argument("--settings", default="flow/lionfish_dcc/setup.tcl")
    parser.add_argument("--lef", nargs="*", help="LEF files; default: the ASAP7 platform's")
    arguments = parser.parse_args()

    checker = Checker()
    try:
        lefs = arguments.lef
        if not lefs:
            lefs = glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef/*.lef"))
        print("floorplan: reading %d LEF files, %s and %s" % (len(lefs), arguments.floorplan, arguments.placed), flush=True)
        sizes, pin_edges = read_lef_sizes(lefs)
        settings = read_settings(arguments.settings)
        for key in ("macro_halo_x", "macro_halo_y", "macro_columns", "scan_chains", "signal_layers", "supply_only_layers"):
            if key not in settings:
                raise Unreadable("%s sets no %s" % (arguments.settings, key))
        start = read_def(arguments.floorplan)
        placed = read_def(arguments.placed)
        for name, value in placed["components"].items():
            if value[0] not in sizes:
                raise Unreadable("no LEF size for %s of %s" % (value[0], name))

        check_outline(checker, placed)
        check_utilization(checker, start, sizes)
        check_halos(checker, placed, sizes, settings, not arguments.global_placement)
        check_pin_sides(checker, placed)
        check_macro_orientation(checker, placed, pin_edges, settings)
        check_layers(checker, placed, settings)
        check_chains(checker, placed, settings)
    except (OSError, Unreadable, ValueError, KeyError, IndexError) as error:
        print("FAIL  unreadable input: %s" % error)
        checker.failed += 1

    print("floorplan: %d passed, %d failed" % (checker.passed, checker.failed))
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
