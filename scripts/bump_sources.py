#!/usr/bin/env python3
"""Supply feed points under the assumed bump pads, as signoff's [power] sources."""

import argparse
import re
import sys


def read_settings(path):
    text = open(path).read()
    return {match.group(1): match.group(2) for match in re.finditer(r"^set (\w+) (\S+)[ \t]*$", text, re.M)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("floorplan", help="DEF written by the floorplan step")
    parser.add_argument("--settings", default="flow/lionfish_dcc/setup.tcl")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    pitch = float(settings["bump_pitch"])
    pad = float(settings["bump_pad"])
    layer = settings["bump_layer"]
    text = open(arguments.floorplan).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / scale for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    # Collect the upright straps of each rail on the bump layer
    straps = {"VDD": [], "VSS": []}
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S).group(1)
    for item in special.split(";"):
        name = re.match(r"\s*- (\S+)", item)
        if not name or name.group(1) not in straps:
            continue
        pattern = r"(?:ROUTED|NEW) %s (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)" % layer
        for width, x1, y1, x2, y2 in re.findall(pattern, item):
            if x2 in ("*", x1):
                straps[name.group(1)].append(int(x1) / scale)
    for rail, found in straps.items():
        if not found:
            sys.exit("bump_sources: no %s straps on %s in %s" % (rail, layer, arguments.floorplan))
        print("bump_sources: %d %s straps on %s" % (len(found), rail, layer), file=sys.stderr)

    # Put VDD bumps on a square grid, half a pitch in and centred between two
    # VDD straps, and VSS bumps in the middle of each square
    ordered = sorted(straps["VDD"])
    spacing = min(b - a for a, b in zip(ordered, ordered[1:]))
    first = min(ordered, key=lambda x: abs(x + spacing / 2 - die[0] - pitch / 2)) + spacing / 2
    sources = {"VDD": [], "VSS": []}
    for rail, offset in (("VDD", 0.0), ("VSS", pitch / 2)):
        x = first + offset
        while x + pad / 2 <= die[2]:
            y = die[1] + pitch / 2 + offset
            while y + pad / 2 <= die[3]:
                under = [strap for strap in straps[rail] if abs(strap - x) <= pad / 2]
                for strap in under:
                    for step in (-pad * 3 / 8, 0.0, pad * 3 / 8):
                        sources[rail].append((strap, round(min(max(y + step, die[1]), die[3]), 3)))
                print("bump_sources: %s bump at (%.2f, %.2f) over %d straps" % (rail, x, y, len(under)), file=sys.stderr)
                y += pitch
            x += pitch

    print("[power]")
    for rail in ("VDD", "VSS"):
        points = ", ".join('["%s", %.3f, %.3f]' % (layer, x, y) for x, y in sources[rail])
        print("sources.%s = [%s]" % (rail, points))


if __name__ == "__main__":
    main()
