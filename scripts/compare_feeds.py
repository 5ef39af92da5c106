"""Clock feed wires of two databases, compared net by net."""

import argparse
import collections
import sys


def read(path):
    nets = collections.defaultdict(list)
    with open(path) as stream:
        for line in stream:
            name, _, shape = line.strip().partition(" ")
            if not name or not shape:
                raise SystemExit(f"compare feeds: unreadable line in {path}: {line!r}")
            nets[name].append(shape)
    return {name: sorted(shapes) for name, shapes in nets.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="feed wires of the start database")
    parser.add_argument("final", help="feed wires of the changed database")
    args = parser.parse_args()
    start = read(args.start)
    final = read(args.final)
    if not start:
        print("compare feeds: FAIL, the start database has no feed nets")
        return 1
    missing = sorted(set(start) - set(final))
    changed = sorted(name for name in start if name in final and start[name] != final[name])
    print(f"compare feeds: {len(start)} feed nets, {len(changed)} routed again, {len(missing)} missing")
    for name in missing + changed:
        print(f"compare feeds: {name} differs")
    if missing or changed:
        print("compare feeds: FAIL")
        return 1
    print("compare feeds: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
