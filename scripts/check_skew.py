#!/usr/bin/env python3
"""Skew schedule check"""

import argparse
import csv
import fnmatch
import statistics
import sys

# Limits of the specification, in ps
SKEW_LIMIT = 80.0
INSERTION_LIMIT = 350.0
OFFSET_LIMIT = 120.0
OFFSET_TOLERANCE = 20.0
CORNERS = ("slow", "fast")
COLUMNS = ["group", "instances", "offset_slow_ps", "offset_fast_ps", "reason"]


class InputError(Exception):
    pass


def read_schedule(path):
    groups = []
    with open(path, newline="") as table:
        reader = csv.DictReader(table)
        if reader.fieldnames != COLUMNS:
            raise InputError(f"{path}: header {reader.fieldnames}, expected {COLUMNS}")
        for line, row in enumerate(reader, start=2):
            if None in row or any(row[column] is None for column in COLUMNS):
                raise InputError(f"{path}:{line}: expected {len(COLUMNS)} fields")
            try:
                offsets = {corner: float(row[f"offset_{corner}_ps"]) for corner in CORNERS}
            except ValueError:
                raise InputError(f"{path}:{line}: offsets must be numbers")
            if not row["reason"].strip():
                raise InputError(f"{path}:{line}: group {row['group']} has no reason")
            patterns = row["instances"].split()
            if not patterns:
                raise InputError(f"{path}:{line}: group {row['group']} names no instances")
            groups.append({"name": row["group"], "patterns": patterns, "offsets": offsets})
    if not groups:
        raise InputError(f"{path}: no groups")
    return groups


def read_arrivals(path, corner):
    header = {}
    sinks = {}
    with open(path) as arrivals:
        for number, line in enumerate(arrivals, start=1):
            fields = line.split()
            if line.startswith("# clock "):
                header = dict(zip(fields[1::2], fields[2::2]))
                continue
            if line.startswith("#"):
                continue
            if len(fields) != 5:
                raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
            pin, master, early, late, slew = fields
            try:
                sinks[pin] = {"arrival": (float(early) + float(late)) / 2, "slew": float(slew)}
            except ValueError:
                raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
    if header.get("corner") != corner:
        raise InputError(f"{path}: written for corner {header.get('corner')}, not {corner}")
    if not sinks:
        raise InputError(f"{path}: no sinks")
    return header, sinks


def group_of(pin, groups):
    instance = pin.rsplit("/", 1)[0]
    found = [group["name"] for group in groups
             if any(fnmatch.fnmatchcase(instance, pattern) for pattern in group["patterns"])]
    if len(found) > 1:
        raise InputError(f"{pin} falls in the groups {', '.join(found)}")
    return found[0] if found else None


def main():
    parser = argparse.ArgumentParser(description="Compare clk_mem arrivals with the skew schedule")
    parser.add_argument("schedule", help="skew schedule table (CSV)")
    parser.add_argument("slow", help="arrivals at the slow corner, from scripts/clock_arrivals.tcl")
    parser.add_argument("fast", help="arrivals at the fast corner")
    parser.add_argument("report", help="skew schedule report to write")
    args = parser.parse_args()

    print(f"check_skew: reading {args.schedule}")
    groups = read_schedule(args.schedule)
    arrivals = {}
    headers = {}
    for corner, path in zip(CORNERS, (args.slow, args.fast)):
        print(f"check_skew: reading {path}")
        headers[corner], arrivals[corner] = read_arrivals(path, corner)
    if set(arrivals["slow"]) != set(arrivals["fast"]):
        raise InputError("the two corners list different sinks")

    membership = {pin: group_of(pin, groups) for pin in arrivals["slow"]}
    misses = []
    for group in groups:
        count = sum(1 for name in membership.values() if name == group["name"])
        if not count:
            raise InputError(f"group {group['name']} matches no clk_mem sink")
        group["sinks"] = count
        for corner in CORNERS:
            if abs(group["offsets"][corner]) > OFFSET_LIMIT:
                misses.append(f"{group['name']}: planned offset {group['offsets'][corner]:.0f} ps "
                              f"at {corner} exceeds {OFFSET_LIMIT:.0f} ps")

    # Measure each corner against the mean of the unscheduled sinks
    figures = {}
    for corner in CORNERS:
        sinks = arrivals[corner]
        free = [sinks[pin]["arrival"] for pin, name in membership.items() if name is None]
        if not free:
            raise InputError("every sink is scheduled")
        mean = statistics.mean(free)
        figures[corner] = {
            "sinks": len(free),
            "mean": mean,
            "skew": max(free) - min(free),
            "insertion": max(free),
            "slew": max(entry["slew"] for entry in sinks.values()),
        }
        for group in groups:
            values = [sinks[pin]["arrival"] - mean for pin, name in membership.items()
                      if name == group["name"]]
            group[corner] = (statistics.mean(values), min(values), max(values))
            planned = group["offsets"][corner]
            if abs(group[corner][0] - planned) > OFFSET_TOLERANCE:
                misses.append(f"{group['name']}: offset {group[corner][0]:.1f} ps at {corner}, "
                              f"planned {planned:.0f} ps within {OFFSET_TOLERANCE:.0f} ps")
        if figures[corner]["skew"] > SKEW_LIMIT:
            misses.append(f"skew {figures[corner]['skew']:.1f} ps at {corner} exceeds {SKEW_LIMIT:.0f} ps")
        if figures[corner]["insertion"] > INSERTION_LIMIT:
            misses.append(f"insertion delay {figures[corner]['insertion']:.1f} ps at {corner} "
                          f"exceeds {INSERTION_LIMIT:.0f} ps")

    # Write the report
    lines = [
        "Lionfish-DCC clk_mem skew schedule report",
        "",
        f"database:   {headers['slow'].get('database')}",
        f"parasitics: slow {headers['slow'].get('parasitics')}, fast {headers['fast'].get('parasitics')}",
        f"schedule:   {args.schedule}",
        "Arrivals are the midpoint of the early and late arrival of the rising edge.",
        "Offsets are measured from the mean of the unscheduled sinks at the same corner.",
        "",
        f"{'corner':8} {'sinks':>6} {'mean ps':>8} {'skew ps':>8} {'insertion ps':>13} {'max slew ps':>12}",
    ]
    for corner in CORNERS:
        figure = figures[corner]
        lines.append(f"{corner:8} {figure['sinks']:6d} {figure['mean']:8.1f} {figure['skew']:8.1f} "
                     f"{figure['insertion']:13.1f} {figure['slew']:12.1f}")
    lines += [
        "",
        f"{'group':18} {'sinks':>6} {'SS plan':>8} {'SS mean':>8} {'SS range':>15} "
        f"{'FF plan':>8} {'FF mean':>8} {'FF range':>15}",
    ]
    for group in groups:
        cells = []
        for corner in CORNERS:
            mean, low, high = group[corner]
            cells.append(f"{group['offsets'][corner]:8.0f} {mean:8.1f} {f'{low:.1f} to {high:.1f}':>15}")
        lines.append(f"{group['name']:18} {group['sinks']:6d} {' '.join(cells)}")
    lines += ["", f"limits: skew {SKEW_LIMIT:.0f} ps, insertion {INSERTION_LIMIT:.0f} ps, "
              f"offsets {OFFSET_LIMIT:.0f} ps, routed offsets within {OFFSET_TOLERANCE:.0f} ps of plan", ""]
    lines += [f"MISS {miss}" for miss in misses] or ["PASS every limit met"]
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError) as error:
        print(f"check_skew: FAIL {error}", file=sys.stderr)
        sys.exit(2)
