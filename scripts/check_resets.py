#!/usr/bin/env python3
"""Reach of the asynchronously asserted resets in the elaborated RTL."""

import argparse
import collections
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# word-level cells of yosys after proc, by how a bit of input reaches the output
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf"}
COMBINATIONAL = BITWISE | {
    "$neg", "$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow",
    "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$logic_not", "$logic_and", "$logic_or",
    "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge",
    "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx",
    "$mux", "$pmux", "$bmux", "$demux", "$bwmux",
}
FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
         "$dffsr", "$dffsre"}
ASYNC_PINS = {"ARST", "ALOAD", "SET", "CLR"}
SYNC_PINS = {"D", "EN", "SRST"}
CLOCK_GATE_PINS = {"CLK", "ENA", "SE", "GCLK"}

# release of the reset pin itself, asynchronous to every clock
PIN = "pin"


class Unreadable(Exception):
    pass


def number(value):
    if isinstance(value, int):
        return value
    if value and set(value) <= {"0", "1"}:
        return int(value, 2)
    return value


def level(bit):
    """Constant value of a connection bit, or None for a net or an unknown."""
    return {"0": 0, "1": 1}.get(bit) if isinstance(bit, str) else None


class Netlist:
    def __init__(self, path, top):
        data = json.load(open(path))
        if top not in data.get("modules", {}):
            raise Unreadable(f"{path} holds no module {top}")
        module = data["modules"][top]
        self.ports = {name: (port["direction"], port["bits"]) for name, port in module["ports"].items()}
        self.names = collections.defaultdict(list)
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names[bit].append(name if len(net["bits"]) == 1 else f"{name}[{index}]")
        self.cells = {}
        self.readers = collections.defaultdict(list)
        self.driver = {}
        for name, cell in module["cells"].items():
            record = {
                "name": name,
                "type": cell["type"],
                "parameters": {key: number(value) for key, value in cell.get("parameters", {}).items()},
                "connections": cell["connections"],
                "directions": cell.get("port_directions", {}),
                "source": cell.get("attributes", {}).get("src", ""),
            }
            self.cells[name] = record
            for port, bits in cell["connections"].items():
                direction = record["directions"].get(port, "input")
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.driver[bit] = (record, port, index)
                    else:
                        self.readers[bit].append((record, port, index))
        self.output_bits = {}
        for name, (direction, bits) in self.ports.items():
            if direction == "output":
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        self.output_bits[bit] = name if len(bits) == 1 else f"{name}[{index}]"

    def name(self, bit, deep=False):
        """Readable name of a net bit: the highest in the hierarchy, or the deepest."""
        if not isinstance(bit, int):
            return f"constant {bit}"
        public = [name for name in self.names.get(bit, []) if not name.startswith("$")]
        if not public:
            return None
        if deep:
            return min(public, key=lambda name: (-name.count("."), len(name)))
        return min(public, key=lambda name: (name.count("."), len(name)))

    def register(self, cell):
        """Name of a register from its cell name or its output."""
        name = cell["name"]
        if name.startswith("$driver$"):
            name = name[len("$driver$"):]
        elif name.startswith("$"):
            name = self.name(cell["connections"]["Q"][0], deep=True) or name
            name = name.split("[")[0]
        return name


def ranges(numbers):
    """Text such as 0-5, 9 for a list of bit numbers."""
    spans = []
    for number in sorted(numbers):
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return ", ".join(str(first) if first == last else f"{first}-{last}" for first, last in spans)


def is_clock_gate(cell):
    return set(cell["directions"]) == CLOCK_GATE_PINS


# Ternary evaluation of the word-level cells, None for an unknown bit

def extend(values, width, signed):
    values = list(values[:width])
    fill = values[-1] if signed and values else 0
    return values + [fill] * (width - len(values))


def to_int(values, signed):
    result = 0
    for index, value in enumerate(values):
        result |= value << index
    if signed and values and values[-1]:
        result -= 1 << len(values)
    return result


def to_bits(value, width):
    return [(value >> index) & 1 for index in range(width)]


def and3(a, b):
    if a == 0 or b == 0:
        return 0
    return 1 if a == 1 and b == 1 else None


def or3(a, b):
    if a == 1 or b == 1:
        return 1
    return 0 if a == 0 and b == 0 else None


def not3(a):
    return None if a is None else 1 - a


def merge(a, b):
    return a if a == b else None


def any3(values):
    result = 0
    for value in values:
        result = or3(result, value)
    return result


def all3(values):
    result = 1
    for value in values:
        result = and3(result, value)
    return result


def evaluate(cell, get):
    """Output bits of a combinational cell, or None where the cell is not modelled."""
    kind = cell["type"]
    parameters = cell["parameters"]
    connections = cell["connections"]
    a = [get(bit) for bit in connections.get("A", [])]
    b = [get(bit) for bit in connections.get("B", [])]
    s = [get(bit) for bit in connections.get("S", [])]
    width = len(connections["Y"])
    a_signed = parameters.get("A_SIGNED", 0) == 1
    b_signed = parameters.get("B_SIGNED", 0) == 1

    if kind in ("$pos", "$buf"):
        return extend(a, width, a_signed)
    if kind == "$not":
        return [not3(value) for value in extend(a, width, a_signed)]
    if kind in ("$and", "$or", "$xor", "$xnor"):
        left = extend(a, width, a_signed)
        right = extend(b, width, b_signed)
        result = []
        for x, y in zip(left, right):
            if kind == "$and":
                result.append(and3(x, y))
            elif kind == "$or":
                result.append(or3(x, y))
            elif x is None or y is None:
                result.append(None)
            else:
                result.append((x ^ y) if kind == "$xor" else 1 - (x ^ y))
        return result
    if kind.startswith("$reduce_") or kind.startswith("$logic_"):
        if kind in ("$reduce_and",):
            value = all3(a)
        elif kind in ("$reduce_or", "$reduce_bool"):
            value = any3(a)
        elif kind in ("$reduce_xor", "$reduce_xnor"):
            value = None if None in a else sum(a) % 2
            if value is not None and kind == "$reduce_xnor":
                value = 1 - value
        elif kind == "$logic_not":
            value = not3(any3(a))
        elif kind == "$logic_and":
            value = and3(any3(a), any3(b))
        else:
            value = or3(any3(a), any3(b))
        return [value] + [0] * (width - 1)
    if kind in ("$eq", "$ne", "$eqx", "$nex"):
        size = max(len(a), len(b))
        signed = a_signed and b_signed
        pairs = list(zip(extend(a, size, signed), extend(b, size, signed)))
        if any(x is not None and y is not None and x != y for x, y in pairs):
            value = 0
        elif all(x is not None and y is not None for x, y in pairs):
            value = 1
        else:
            value = None
        if kind in ("$ne", "$nex"):
            value = not3(value)
        return [value] + [0] * (width - 1)
    if kind == "$mux":
        if s[0] == 0:
            return a
        if s[0] == 1:
            return b
        return [merge(x, y) for x, y in zip(a, b)]
    if kind == "$pmux":
        choices = [] if 1 in s else [a]
        for index, select in enumerate(s):
            if select != 0:
                choices.append(b[index * width:(index + 1) * width])
        if s.count(1) > 1 or not choices:
            return [None] * width
        result = choices[0]
        for choice in choices[1:]:
            result = [merge(x, y) for x, y in zip(result, choice)]
        return result

    # Compute the rest only from known inputs
    if None in a or None in b or None in s:
        return [None] * width
    x = to_int(a, a_signed)
    y = to_int(b, b_signed)
    signed = a_signed and b_signed
    if kind in ("$lt", "$le", "$gt", "$ge"):
        if not signed:
            x, y = to_int(a, False), to_int(b, False)
        value = {"$lt": x < y, "$le": x <= y, "$gt": x > y, "$ge": x >= y}[kind]
        return [int(value)] + [0] * (width - 1)
    if kind == "$add":
        return to_bits(x + y, width)
    if kind == "$sub":
        return to_bits(x - y, width)
    if kind == "$neg":
        return to_bits(-x, width)
    if kind == "$mul":
        return to_bits(x * y, width)
    if kind in ("$shl", "$sshl"):
        return to_bits(x << to_int(b, False), width)
    if kind == "$shr":
        return to_bits(to_int(a, False) >> to_int(b, False), width)
    if kind == "$sshr":
        return to_bits(x >> to_int(b, False), width)
    if kind == "$bmux":
        select = to_int(s, False)
        return a[select * width:(select + 1) * width]
    return [None] * width


def affected_outputs(cell, port, index):
    """Output bits of a combinational cell that one input bit can change."""
    kind = cell["type"]
    outputs = cell["connections"]["Y"]
    width = len(outputs)
    if kind in BITWISE:
        signed = cell["parameters"].get(f"{port}_SIGNED", 0) == 1
        last = len(cell["connections"][port]) - 1
        if signed and index == last:
            return outputs[index:]
        return outputs[index:index + 1]
    if kind in ("$mux", "$pmux") and port in ("A", "B"):
        return outputs[index % width:index % width + 1]
    return outputs


class Check:
    def __init__(self, netlist, resets, ties, synchronizer_module):
        self.netlist = netlist
        self.resets = resets
        self.ties = ties
        self.synchronizer_module = synchronizer_module
        self.offences = []

    # Reset synchronizers

    def async_clear(self, cell):
        """Pin bit, asserted level and reset value of a one-bit flop with an asynchronous clear or set."""
        connections = cell["connections"]
        parameters = cell["parameters"]
        if cell["type"] not in ("$adff", "$aldff") or len(connections["Q"]) != 1:
            return None
        if cell["type"] == "$adff":
            return connections["ARST"][0], parameters["ARST_POLARITY"], parameters["ARST_VALUE"]
        value = level(connections["AD"][0])
        if value is None:
            return None
        return connections["ALOAD"][0], parameters["ALOAD_POLARITY"], value

    def find_synchronizers(self):
        """Chains of flops cleared or set by one pin, the first loading a constant and each later one the last."""
        stages = {}
        for cell in self.netlist.cells.values():
            clear = self.async_clear(cell)
            if clear is not None:
                stages[cell["name"]] = clear
        by_output = {}
        for name in stages:
            by_output[self.netlist.cells[name]["connections"]["Q"][0]] = name
        following = {}
        firsts = []
        for name, (pin, active, value) in stages.items():
            cell = self.netlist.cells[name]
            data = cell["connections"]["D"][0]
            if level(data) == 1 - value:
                firsts.append(name)
            elif data in by_output:
                before = self.netlist.cells[by_output[data]]
                if (stages[before["name"]] == (pin, active, value)
                        and before["connections"]["CLK"] == cell["connections"]["CLK"]):
                    following[before["name"]] = name
        synchronizers = []
        for first in sorted(firsts):
            chain = [first]
            while chain[-1] in following and following[chain[-1]] not in chain:
                chain.append(following[chain[-1]])
            synchronizers.append([self.netlist.cells[name] for name in chain])
        return synchronizers

    # Pure reset nets

    def reset_polarity(self, synchronizers):
        """Nets that carry only resets, with the level at which each is asserted."""
        polarity = {}
        for name, active in self.resets.items():
            for bit in self.netlist.ports[name][1]:
                polarity[bit] = active
        for chain in synchronizers:
            for stage in chain:
                _, active, value = self.async_clear(stage)
                polarity[stage["connections"]["Q"][0]] = value
        tie_bits = {bit for name in self.ties for bit in self.netlist.ports[name][1]}

        # Pass buffers, inverters, an AND of low-asserted resets, an OR of
        # high-asserted ones and a test-mode select of two resets
        work = collections.deque(polarity)
        while work:
            bit = work.popleft()
            for cell, port, index in self.netlist.readers.get(bit, []):
                if cell["type"] not in COMBINATIONAL:
                    continue
                for output in affected_outputs(cell, port, index):
                    if output in polarity or not isinstance(output, int):
                        continue
                    value = self.combined_polarity(cell, output, polarity, tie_bits)
                    if value is not None:
                        polarity[output] = value
                        work.append(output)
        return polarity

    def combined_polarity(self, cell, output, polarity, tie_bits):
        kind = cell["type"]
        connections = cell["connections"]
        index = connections["Y"].index(output)
        if kind in ("$pos", "$buf", "$not", "$and", "$or"):
            inputs = [connections[port][index] for port in ("A", "B") if port in connections
                      and index < len(connections[port])]
        elif kind in ("$logic_not", "$logic_and", "$logic_or", "$reduce_and", "$reduce_or", "$reduce_bool"):
            operands = [connections[port] for port in ("A", "B") if port in connections]
            if index != 0 or (kind.startswith("$logic_") and any(len(bits) != 1 for bits in operands)):
                return None
            inputs = [bit for bits in operands for bit in bits]
        elif kind == "$mux":
            if connections["S"][0] not in tie_bits:
                return None
            inputs = [connections["A"][index], connections["B"][index]]
        else:
            return None
        levels = {polarity.get(bit) for bit in inputs}
        if len(levels) != 1 or None in levels:
            return None
        active = levels.pop()
        if kind in ("$not", "$logic_not"):
            return 1 - active
        if kind in ("$and", "$logic_and", "$reduce_and") and len(inputs) > 1 and active != 0:
            return None
        if kind in ("$or", "$logic_or", "$reduce_or", "$reduce_bool") and len(inputs) > 1 and active != 1:
            return None
        return active

    # Values while one reset pin is asserted

    def simulate(self, reset):
        """Net values that one asserted reset pin and the ties force, with every other input unknown."""
        values = {}
        for name, (direction, bits) in self.netlist.ports.items():
            if direction != "input":
                continue
            for bit in bits:
                if name == reset:
                    values[bit] = self.resets[name]
                elif name in self.ties:
                    values[bit] = self.ties[name]

        def get(bit):
            return level(bit) if not isinstance(bit, int) else values.get(bit)

        work = collections.deque(self.netlist.cells.values())
        queued = {cell["name"] for cell in work}
        while work:
            cell = work.popleft()
            queued.discard(cell["name"])
            if cell["type"] in COMBINATIONAL:
                outputs = evaluate(cell, get)
                bits = cell["connections"]["Y"]
            elif cell["type"] in FLOPS:
                outputs = self.flop_output(cell, get)
                bits = cell["connections"]["Q"]
            else:
                continue
            for bit, value in zip(bits, outputs):
                if not isinstance(bit, int) or value is None or values.get(bit) == value:
                    continue
                if bit in values:
                    raise Unreadable(f"net {self.netlist.name(bit)} changed value in the reset simulation")
                values[bit] = value
                for reader, _, _ in self.netlist.readers.get(bit, []):
                    if reader["name"] not in queued:
                        queued.add(reader["name"])
                        work.append(reader)
        return get

    def flop_output(self, cell, get):
        """Output of a flop that an asserted asynchronous pin forces, else unknown."""
        connections = cell["connections"]
        parameters = cell["parameters"]
        width = len(connections["Q"])
        kind = cell["type"]
        if kind in ("$adff", "$adffe") and get(connections["ARST"][0]) == parameters["ARST_POLARITY"]:
            return to_bits(parameters["ARST_VALUE"], width)
        if kind in ("$aldff", "$aldffe") and get(connections["ALOAD"][0]) == parameters["ALOAD_POLARITY"]:
            return [get(bit) for bit in connections["AD"]]
        if kind in ("$dffsr", "$dffsre"):
            result = []
            for index in range(width):
                clear = get(connections["CLR"][index]) == parameters["CLR_POLARITY"]
                preset = get(connections["SET"][index]) == parameters["SET_POLARITY"]
                result.append(0 if clear else 1 if preset else None)
            return result
        return [None] * width

    def next_state(self, cell, index, get):
        """Value that a flop bit takes at the next clock edge, or None if it is not forced."""
        connections = cell["connections"]
        parameters = cell["parameters"]
        kind = cell["type"]
        forced = self.flop_output(cell, get)[index]
        if forced is not None:
            return forced
        if "SRST" in connections and kind != "$sdffce":
            if get(connections["SRST"][0]) == parameters["SRST_POLARITY"]:
                return (parameters["SRST_VALUE"] >> index) & 1
        if "EN" in connections and get(connections["EN"][0]) != parameters["EN_POLARITY"]:
            return None
        if kind == "$sdffce" and get(connections["SRST"][0]) == parameters["SRST_POLARITY"]:
            return (parameters["SRST_VALUE"] >> index) & 1
        if self.clock_enable(connections["CLK"][0], get) != 1:
            return None
        return get(connections["D"][index])

    def clock_enable(self, clock, get):
        """Enable of the clock gates that a clock passes, 1 for an ungated clock."""
        seen = set()
        while clock in self.netlist.driver and clock not in seen:
            seen.add(clock)
            cell, _, _ = self.netlist.driver[clock]
            if not is_clock_gate(cell):
                return 1
            enable = or3(get(cell["connections"]["ENA"][0]), get(cell["connections"]["SE"][0]))
            if enable != 1:
                return enable
            clock = cell["connections"]["CLK"][0]
        return 1

    # Walk from one reset pin

    def walk(self, reset, synchronizers, get):
        """Nets that the reset pin or its copies reach, each with the clocks that release it."""
        stages = {}
        for chain in synchronizers:
            for stage in chain:
                stages[stage["name"]] = stage
        releases = collections.defaultdict(set)
        came_from = {}
        work = collections.deque()
        for bit in self.netlist.ports[reset][1]:
            releases[bit].add(PIN)
            came_from[bit] = None
            work.append(bit)
        while work:
            bit = work.popleft()
            for cell, port, index in self.netlist.readers.get(bit, []):
                clocks = releases[bit]
                if cell["type"] in COMBINATIONAL:
                    # Skip a data input that a known select leaves out; a select that the reset moves is walked itself
                    if cell["type"] == "$mux" and port in ("A", "B"):
                        select = get(cell["connections"]["S"][0])
                        if select is not None and port != "AB"[select]:
                            continue
                    following = affected_outputs(cell, port, index)
                elif cell["name"] in stages and port in ASYNC_PINS:
                    following = cell["connections"]["Q"]
                    clocks = {self.root_clock(cell["connections"]["CLK"][0])}
                else:
                    continue
                for output in following:
                    if isinstance(output, int) and not clocks <= releases[output]:
                        releases[output] |= clocks
                        came_from.setdefault(output, bit)
                        work.append(output)
        return releases, came_from

    def root_clock(self, clock):
        """Clock net ahead of the clock gates."""
        seen = set()
        while clock in self.netlist.driver and clock not in seen:
            seen.add(clock)
            cell, _, _ = self.netlist.driver[clock]
            if not is_clock_gate(cell):
                break
            clock = cell["connections"]["CLK"][0]
        return clock

    def path(self, bit, came_from):
        names = []
        while bit is not None:
            name = self.netlist.name(bit)
            if name and (not names or names[-1] != name):
                names.append(name)
            bit = came_from.get(bit)
        return " -> ".join(reversed(names))

    def gated_flops(self, gate):
        """Flops clocked through a clock gate, directly or through further gates."""
        flops = []
        clocks = collections.deque([gate["connections"]["GCLK"][0]])
        seen = set()
        while clocks:
            clock = clocks.popleft()
            if clock in seen:
                continue
            seen.add(clock)
            for cell, port, _ in self.netlist.readers.get(clock, []):
                if cell["type"] in FLOPS and port == "CLK":
                    flops.append(cell)
                elif is_clock_gate(cell) and port == "CLK":
                    clocks.append(cell["connections"]["GCLK"][0])
        return flops

    def release_fault(self, clocks, clock):
        """Why a reset released by these clocks may not be sampled on this clock, or None."""
        if PIN in clocks:
            return "unsynchronized"
        root = self.root_clock(clock)
        others = sorted(self.netlist.name(item) or str(item) for item in clocks if item != root)
        if others:
            return f"released on {', '.join(others)}"
        return None

    def judge(self, releases, came_from, polarity, stages, get):
        """Sort the reached pins into allowed uses and offences."""
        counts = collections.Counter()
        found = collections.OrderedDict()

        def offend(text, subject, index, bit, width=1):
            entry = found.setdefault((text, subject), {"bits": [], "paths": [], "width": width})
            if index is not None and index not in entry["bits"]:
                entry["bits"].append(index)
            path = self.path(bit, came_from)
            if path not in entry["paths"]:
                entry["paths"].append(path)

        def clear(flop, index, clocks, bit, how):
            fault = self.release_fault(clocks, flop["connections"]["CLK"][0])
            register = self.netlist.register(flop)
            width = len(flop["connections"]["Q"])
            if fault:
                offend(f"reaches the {how} of {{}}, {fault}", register, index, bit, width)
            elif self.next_state(flop, index, get) is None:
                offend(f"reaches the {how} of {{}}, which it does not clear", register, index, bit, width)
            else:
                counts["register bits cleared synchronously"] += 1

        for bit, clocks in releases.items():
            if bit in self.netlist.output_bits:
                if PIN in clocks or get(bit) is None:
                    offend("reaches the output port {}, which it does not hold constant",
                           self.netlist.output_bits[bit], None, bit)
                else:
                    counts["ports held constant"] += 1
            for cell, port, index in self.netlist.readers.get(bit, []):
                connections = cell["connections"]
                parameters = cell["parameters"]
                if cell["type"] in COMBINATIONAL:
                    continue
                if cell["type"] in FLOPS:
                    register = self.netlist.register(cell)
                    if port in ASYNC_PINS:
                        active = parameters.get(f"{port}_POLARITY")
                        fault = None if cell["name"] in stages else \
                            self.release_fault(clocks, connections["CLK"][0])
                        if port == "ALOAD" and any(level(item) is None for item in connections["AD"]):
                            offend("reaches the asynchronous load of a variable value into {}", register, None, bit)
                        elif bit not in polarity:
                            offend("is combined with logic at the asynchronous reset of {}", register, None, bit)
                        elif polarity[bit] != active:
                            offend("is inverted at the asynchronous reset of {}", register, None, bit)
                        elif fault:
                            offend(f"reaches the asynchronous reset of {{}}, {fault}", register, None, bit)
                        else:
                            counts["asynchronous reset pins"] += 1
                    elif port in SYNC_PINS:
                        how = {"D": "data input", "EN": "enable", "SRST": "synchronous reset"}[port]
                        for item in [index] if port == "D" else range(len(connections["Q"])):
                            clear(cell, item, clocks, bit, how)
                    else:
                        offend(f"reaches the {port} pin of {{}}", register, None, bit)
                elif is_clock_gate(cell):
                    if port != "ENA":
                        offend(f"reaches the {port} pin of the clock gate {{}}", cell["name"], None, bit)
                        continue
                    for flop in self.gated_flops(cell):
                        for item in range(len(flop["connections"]["Q"])):
                            clear(flop, item, clocks, bit, f"clock gate {cell['name']}")
                elif PIN in clocks or (get(bit) is None and level(bit) is None):
                    offend(f"reaches the {port} pin of {cell['type']} {{}}, which it does not hold constant",
                           cell["name"], None, bit)
                else:
                    counts["macro pins held constant"] += 1
        return counts, found

    def run(self):
        netlist = self.netlist
        synchronizers = self.find_synchronizers()
        polarity = self.reset_polarity(synchronizers)

        # List the reset synchronizers against the instances of the module
        print(f"check-resets: {len(synchronizers)} reset synchronizers found by structure", flush=True)
        instances = set()
        for cell in netlist.cells.values():
            if cell["type"] in FLOPS and os.path.basename(cell["source"].split(":")[0]) == \
                    f"{self.synchronizer_module}.sv":
                instances.add(netlist.register(cell).rsplit(".", 1)[0])
        found = set()
        for chain in synchronizers:
            last = chain[-1]
            prefix = netlist.register(last).rsplit(".", 1)[0]
            found.add(prefix)
            pin, _, _ = self.async_clear(last)
            outputs = []
            for reader, _, _ in netlist.readers.get(last["connections"]["Q"][0], []):
                if reader["type"] in COMBINATIONAL:
                    for bit in reader["connections"]["Y"]:
                        if bit in polarity and netlist.name(bit):
                            outputs.append(netlist.name(bit))
            clock = netlist.name(last["connections"]["CLK"][0])
            output = ", ".join(outputs) or netlist.name(last["connections"]["Q"][0])
            stages = f"{len(chain)} stage{'s' if len(chain) > 1 else ''}"
            print(f"check-resets:   {prefix}: {stages} on {clock}, asserted by {netlist.name(pin)}, output {output}")
        for prefix in sorted(instances - found):
            line = f"{self.synchronizer_module} instance {prefix} holds no chain of flops cleared by one pin"
            self.offences.append(line)
            print(f"check-resets: FAIL {line}")
        for prefix in sorted(found - instances):
            print(f"check-resets:   {prefix} is a reset synchronizer outside {self.synchronizer_module}")
        if not synchronizers:
            self.offences.append("no reset synchronizer was found")
            print("check-resets: FAIL no reset synchronizer was found")

        # Walk from each reset pin with it asserted
        stages = {stage["name"] for chain in synchronizers for stage in chain}
        reached = set()
        for reset in self.resets:
            ties = ", ".join(f"{name}={value}" for name, value in self.ties.items())
            print(f"check-resets: {reset} asserted{', with ' + ties if ties else ''}", flush=True)
            get = self.simulate(reset)
            releases, came_from = self.walk(reset, synchronizers, get)
            for bit in releases:
                for cell, port, _ in netlist.readers.get(bit, []):
                    if port in ASYNC_PINS:
                        reached.add(cell["name"])
            counts, offences = self.judge(releases, came_from, polarity, stages, get)
            for label in ("asynchronous reset pins", "register bits cleared synchronously",
                          "ports held constant", "macro pins held constant"):
                print(f"check-resets:   {label}: {counts[label]}")
            print(f"check-resets:   offending registers and pins: {len(offences)}")
            for (text, subject), entry in offences.items():
                if entry["width"] > 1:
                    subject = f"{subject} (bits {ranges(entry['bits'])} of {entry['width']})"
                line = f"{reset} {text.format(subject)}"
                self.offences.append(line)
                print(f"check-resets: FAIL {line}")
                for path in entry["paths"][:4]:
                    print(f"check-resets:        path {path}")
                if len(entry["paths"]) > 4:
                    print(f"check-resets:        and {len(entry['paths']) - 4} more paths")

        # Every synchronizer must be fed by a reset pin
        for chain in synchronizers:
            if chain[0]["name"] not in reached:
                line = f"reset synchronizer {netlist.register(chain[0]).rsplit('.', 1)[0]} is fed by no reset pin"
                self.offences.append(line)
                print(f"check-resets: FAIL {line}")
        return not self.offences


def elaborate(arguments, design):
    """Run yosys on the RTL and return the netlist file."""
    if shutil.which("yosys") is None:
        raise Unreadable("yosys is not installed")
    os.makedirs(arguments.out, exist_ok=True)
    files = [os.path.join(arguments.rtl_root, path) for path in design["files"]]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        raise Unreadable(f"missing RTL files: {' '.join(missing)}")
    netlist = os.path.join(arguments.out, "reset_check.json")
    if os.path.exists(netlist):
        os.remove(netlist)
    log = os.path.join(arguments.out, "reset_check.log")
    environment = dict(os.environ, FLOW_DIR=os.path.join(ROOT, "flow"), BLOCK=design["top"],
                       RTL_FILES=" ".join(files), RESET_JSON=netlist,
                       RESET_STAT=os.path.join(arguments.out, "reset_check_stat.txt"))
    print(f"check-resets: elaborating {len(files)} files from {arguments.rtl_root} with yosys", flush=True)
    result = subprocess.run(["yosys", "-q", "-l", log, "-c", os.path.join(ROOT, "scripts", "check_resets.tcl")],
                            env=environment, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(netlist):
        lines = (result.stdout + result.stderr).splitlines()
        if os.path.exists(log):
            lines += open(log, errors="replace").read().splitlines()
        errors = list(dict.fromkeys(line for line in lines if "ERROR" in line or "error:" in line))
        raise Unreadable("yosys failed:\n" + "\n".join(errors[:10] or lines[-10:]))
    return netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--rtl-root", default=ROOT, help="folder that holds the rtl/ of the file list")
    parser.add_argument("--out", default="build/reset_check")
    parser.add_argument("--tie", action="append", default=[], metavar="PORT=VALUE",
                        help="input held in functional mode, for example scan_mode=0")
    parser.add_argument("--synchronizer", default="lf_reset_sync", help="module of the reset synchronizers")
    arguments = parser.parse_args()

    try:
        design = json.load(open(arguments.design))
        resets = {}
        for entry in [design["reset"]] + design.get("more_resets", []):
            resets[entry["port"]] = 0 if entry["active"] == "low" else 1
        ties = {}
        for item in arguments.tie:
            name, _, value = item.partition("=")
            ties[name] = int(value)
        netlist = Netlist(elaborate(arguments, design), design["top"])
        for name in list(resets) + list(ties):
            if name not in netlist.ports or netlist.ports[name][0] != "input":
                raise Unreadable(f"the top level has no input {name}")
        print(f"check-resets: {len(netlist.cells)} cells, resets {', '.join(resets)}", flush=True)
        passed = Check(netlist, resets, ties, arguments.synchronizer).run()
    except Exception as error:
        print(f"check-resets: {type(error).__name__}: {error}")
        print("RESET CHECK FAIL: the check could not run")
        return 1

    if passed:
        print("RESET CHECK PASS: every reset copy reaches only reset pins and registers that it clears")
        return 0
    print("RESET CHECK FAIL: a reset copy reaches logic or registers that it does not clear")
    return 1


if __name__ == "__main__":
    sys.exit(main())
