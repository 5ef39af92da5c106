#!/usr/bin/env python3
"""Open nets in a SPEF file"""

import argparse
import collections
import re
import sys


def read_nets(path):
    names = {}
    net = None
    part = None
    with open(path) as spef:
        in_map = False
        for line in spef:
            if line.startswith('*NAME_MAP'):
                in_map = True
                continue
            if in_map:
                match = re.match(r'(\*\d+)\s+(\S+)', line)
                if match:
                    names[match.group(1)] = match.group(2)
                    continue
                if not line.strip():
                    continue
                in_map = False
            if line.startswith('*D_NET'):
                net = {'name': names.get(line.split()[1], line.split()[1]), 'pins': [], 'drivers': [],
                       'resistors': []}
                part = None
                continue
            if net is None:
                continue
            if line.startswith(('*CONN', '*CAP', '*RES')):
                part = line.split()[0]
                continue
            if line.startswith('*END'):
                yield net, names
                net = None
                continue
            fields = line.split()
            if part == '*CONN' and fields and fields[0] in ('*I', '*P'):
                net['pins'].append(fields[1])
                # an instance output or a block input drives the net
                if (fields[0] == '*I') == (fields[2] == 'O'):
                    net['drivers'].append(fields[1])
            elif part == '*RES' and len(fields) >= 4:
                net['resistors'].append((fields[1], fields[2]))


def unjoined_pins(net):
    if len(net['pins']) < 2 or not net['drivers'] or not net['resistors']:
        return []
    neighbours = collections.defaultdict(set)
    for first, second in net['resistors']:
        neighbours[first].add(second)
        neighbours[second].add(first)
    reached = {net['drivers'][0]}
    stack = [net['drivers'][0]]
    while stack:
        for node in neighbours[stack.pop()]:
            if node not in reached:
                reached.add(node)
                stack.append(node)
    return [pin for pin in net['pins'] if pin not in reached]


def pin_name(pin, names):
    instance, _, terminal = pin.rpartition(':')
    return f'{names.get(instance, instance)}/{terminal}' if instance else names.get(pin, pin)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('spef')
    parser.add_argument('--nets-out', help='write the names of the open nets here')
    args = parser.parse_args()

    # Read every net and follow its resistors from the driver
    print(f'check_opens: reading {args.spef}', flush=True)
    count = 0
    opens = []
    for net, names in read_nets(args.spef):
        count += 1
        missing = unjoined_pins(net)
        if missing:
            opens.append((net['name'], [pin_name(pin, names) for pin in missing]))
    if count == 0:
        print('check_opens: no net read', file=sys.stderr)
        return 2

    # Report
    for name, pins in opens:
        print(f'check_opens: {name} leaves {", ".join(pins)} unjoined')
    print(f'check_opens: {count} nets, {len(opens)} open')
    if args.nets_out:
        with open(args.nets_out, 'w') as out:
            out.writelines(f'{name}\n' for name, _ in opens)
    return 1 if opens else 0


if __name__ == '__main__':
    sys.exit(main())
