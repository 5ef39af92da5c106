#!/usr/bin/env python3
"""Scan shift simulation of the stitched netlist."""

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 16
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")
SCAN_FLOP = "SDFH"
LOCKUP_LATCH = "DLL"
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
MODELS = ["models/ICGx1_ASAP7_75t_L.sv", "models/fakeram7_64x256.sv"]
TESTBENCH = "tests/scan/scan_shift_tb.sv"
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S")

started = time.time()


class ScanError(Exception):
    pass


def say(text):
    print(f"scan-sim: [{time.time() - started:6.1f} s] {text}", flush=True)


def run(command, log, environment=None):
    """Run a tool, keep its output in a log and stop on a failure."""
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                env=environment, cwd=ROOT)
    if result.returncode != 0:
        tail = open(log).read().splitlines()[-20:]
        raise ScanError(f"{command[0]} failed, see {log}:\n" + "\n".join(tail))


def kit_liberty():
    """Liberty files of the slow corner, as the flow's kit file lists them."""
    script = f"source {ROOT}/flow/lib/kit.tcl\nputs [join $kit_libs(slow) \\n]\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise ScanError(f"cannot read the kit file: {result.stderr.strip()}")
    files = result.stdout.split()
    for path in files:
        if not os.path.exists(path):
            raise ScanError(f"Liberty file {path} is missing")
    return files


def net_key(text):
    """Name of a net as written in a pin connection."""
    return "".join(text.split())


def read_netlist(path):
    """Instances of the top module: master, name and connection of each pin."""
    text = open(path).read()
    tokens = TOKEN.findall(text)
    instances = {}
    index = 0
    statement = []
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}
    while index < len(tokens):
        token = tokens[index]
        index += 1
        if token == "endmodule":
            statement = []
            continue
        if token != ";":
            statement.append(token)
            continue
        if statement and statement[0] == "assign":
            raise ScanError(f"{path}: assign statements are not expected: {' '.join(statement)}")
        if len(statement) >= 3 and statement[0] not in keywords and statement[2] == "(":
            master = statement[0]
            name = statement[1]
            pins = {}
            position = 3
            while position < len(statement) and statement[position] == ".":
                pin = statement[position + 1]
                if statement[position + 2] != "(":
                    raise ScanError(f"{path}: cannot read pin {pin} of {name}")
                depth = 1
                end = position + 3
                while depth:
                    if statement[end] == "(":
                        depth += 1
                    elif statement[end] == ")":
                        depth -= 1
                    end += 1
                pins[pin] = "".join(statement[position + 3:end - 1])
                position = end
                if position < len(statement) and statement[position] == ",":
                    position += 1
            if statement[position:] != [")"]:
                raise ScanError(f"{path}: cannot read the connections of {name}")
            instances[name] = (master, pins)
        statement = []
    return instances


def kind_of(master):
    if master.startswith(SCAN_FLOP):
        return "flop"
    if master.startswith(LOCKUP_LATCH):
        return "latch"
    if master.startswith(INVERTERS):
        return "inverter"
    if master.startswith(BUFFERS):
        return "buffer"
    return None


def trace_chains(instances, spread):
    """Follow each chain from scan_in to scan_out through buffers, inverters and latches."""
    loads = {}
    for name, (master, pins) in instances.items():
        kind = kind_of(master)
        pin = {"flop": "SI", "latch": "D", "inverter": "A", "buffer": "A"}.get(kind)
        if pin is None:
            continue
        if pin not in pins:
            raise ScanError(f"{name} ({master}) has no {pin} connection")
        loads.setdefault(net_key(pins[pin]), []).append(name)

    def successors(start, parity):
        found = []
        pending = [(start, parity)]
        seen = set()
        while pending:
            net, polarity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.fullmatch(r"scan_out\[\d+\]", net):
                found.append(("port", net, polarity))
            for name in loads.get(net, []):
                master, pins = instances[name]
                kind = kind_of(master)
                if kind in ("flop", "latch"):
                    found.append((kind, name, polarity))
                elif "Y" in pins:
                    pending.append((net_key(pins["Y"]), polarity ^ (kind == "inverter")))
        return found

    chains = []
    on_chain = {}
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        parity = 0
        flops = []
        latches = []
        while True:
            found = successors(net, parity)
            where = f"chain {chain}, after {len(flops)} flops, net {net}"
            if not found:
                raise ScanError(f"{where} reaches no scan input and no scan_out")
            if len(found) > 1:
                names = ", ".join(item[1] for item in found[:4])
                raise ScanError(f"{where} forks to {names}")
            kind, target, parity = found[0]
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    raise ScanError(f"{where} ends at {target}")
                break
            if target in on_chain:
                raise ScanError(f"{where} reaches {target} a second time (chain {on_chain[target]})")
            on_chain[target] = chain
            master, pins = instances[target]
            if kind == "flop":
                flops.append(target)
                parity ^= 1
                net = net_key(pins.get("QN", ""))
            else:
                latches.append(target)
                net = net_key(pins.get("Q", ""))
            if not net:
                raise ScanError(f"{where}: {target} has no output connection")
        chains.append({"flops": flops, "latches": latches, "inverted": parity})

    # Every scan flop must sit on exactly one chain, and the lengths differ by the spread at most
    scan_flops = [name for name, (master, _) in instances.items() if kind_of(master) == "flop"]
    left_out = [name for name in scan_flops if name not in on_chain]
    if left_out:
        raise ScanError(f"{len(left_out)} scan flops are on no chain, for example {left_out[0]}")
    lengths = [len(chain["flops"]) for chain in chains]
    if max(lengths) - min(lengths) > spread:
        raise ScanError(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than {spread}")
    return chains


def break_chain(netlist, broken_netlist, instances, chain):
    """Copy the netlist with one flop of a chain skipped: its successor's SI takes its SI net."""
    flops = chain["flops"]
    position = len(flops) // 2
    skipped = flops[position - 1]
    target = flops[position]
    new_net = instances[skipped][1]["SI"]
    text = open(netlist).read()
    found = re.search(r"\s" + re.escape(target) + r"\s+\(", text)
    if not found:
        raise ScanError(f"cannot find {target} in {netlist}")
    start = found.start()
    end = text.find(";", start)
    statement = text[start:end]
    pattern = re.compile(r"\.SI\((\\\S+ |[^\\()]+)\)")
    if len(pattern.findall(statement)) != 1:
        raise ScanError(f"cannot find the SI connection of {target}")
    statement = pattern.sub(lambda match: f".SI({new_net} )", statement)
    with open(broken_netlist, "w") as output:
        output.write(text[:start] + statement + text[end:])
    return skipped, target


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", help="placed or routed database")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--threads", default=os.environ.get("THREADS", "4"))
    parser.add_argument("--break-chain", type=int, metavar="CHAIN", choices=range(CHAINS),
                        help="simulate a copy of the netlist in which one flop of CHAIN is "
                        "skipped, against the chains traced in the database")
    parser.add_argument("--spread", type=int, default=1,
                        help="how far the chain lengths may differ (1 for a stitched release)")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator",
                        help="Icarus keeps four states but takes about twice as long")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    out = os.path.abspath(arguments.out)

    # Write the netlist from the database
    if not os.path.exists(arguments.odb):
        raise ScanError(f"database {arguments.odb} is missing")
    netlist = f"{out}/netlist.v"
    say(f"writing the netlist of {arguments.odb}")
    environment = dict(os.environ, THREADS=str(arguments.threads),
                       ODB=os.path.abspath(arguments.odb), NETLIST=netlist)
    run(["openroad", "-no_init", "-no_splash", "-exit", f"{ROOT}/scripts/write_netlist.tcl"],
        f"{out}/write_netlist.log", environment)

    # Trace the chains
    say("reading the netlist")
    instances = read_netlist(netlist)
    masters = {master for master, _ in instances.values()}
    say(f"{len(instances)} instances of {len(masters)} masters, tracing {CHAINS} chains")
    chains = trace_chains(instances, arguments.spread)
    for index, chain in enumerate(chains):
        say(f"chain {index:2d}: {len(chain['flops'])} flops, "
            f"{len(chain['latches'])} lockup latches, "
            f"{'inverting' if chain['inverted'] else 'not inverting'}")
    with open(f"{out}/chains.txt", "w") as table:
        for index, chain in enumerate(chains):
            table.write(f"{index} {len(chain['flops'])} {chain['inverted']}\n")

    # Build the cell models from the Liberty files, and drop the physical cells
    cells = f"{out}/cells.v"
    libraries = kit_liberty()
    say(f"building cell models from {len(libraries)} Liberty files")
    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in libraries)
    script += f"write_verilog -noattr {cells}\n"
    with open(f"{out}/cells.ys", "w") as output:
        output.write(script)
    run(["yosys", "-q", "-s", f"{out}/cells.ys"], f"{out}/cells.log")
    modeled = set(re.findall(r"^module (\w+)", open(cells).read(), re.M))
    for model in MODELS:
        modeled |= set(re.findall(r"^module (\w+)", open(f"{ROOT}/{model}").read(), re.M))

    # Model every other clock gate master, such as the clock tree's ICGx5, as the ICGx1 model
    template = open(f"{ROOT}/{MODELS[0]}").read()
    gates = f"{out}/clock_gates.sv"
    with open(gates, "w") as output:
        for master in sorted(masters - modeled):
            if re.fullmatch(r"ICGx\w+_ASAP7_75t_(L|SL|R)", master):
                output.write(template.replace("ICGx1_ASAP7_75t_L", master))
                modeled.add(master)
                say(f"clock gate {master} modeled as ICGx1_ASAP7_75t_L")
    physical = {master for master in masters if master.startswith(PHYSICAL_CELLS)}
    missing = sorted(masters - modeled - physical)
    if missing:
        raise ScanError(f"no simulation model for {', '.join(missing)}")
    simulated = f"{out}/netlist_sim.v"
    with open(netlist) as source, open(simulated, "w") as output:
        for line in source:
            if not line.lstrip().startswith(PHYSICAL_CELLS):
                output.write(line)

    # Skip one flop of a chain when asked, to see the check fail
    if arguments.break_chain is not None:
        broken = f"{out}/netlist_broken.v"
        skipped, target = break_chain(simulated, broken, instances, chains[arguments.break_chain])
        say(f"chain {arguments.break_chain} broken on purpose: SI of {target} "
            f"now takes the SI net of {skipped}, which drops {skipped} from the chain")
        simulated = broken

    # Compile and shift
    sources = [cells, gates] + [f"{ROOT}/{model}" for model in MODELS] + [simulated, f"{ROOT}/{TESTBENCH}"]
    if arguments.simulator == "verilator":
        say("compiling with Verilator")
        run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(arguments.threads),
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
             "--x-assign", "unique", "--x-initial", "unique", "--top-module", "scan_shift_tb",
             "-Mdir", f"{out}/verilator", "-o", f"{out}/scan_tb"] + sources,
            f"{out}/compile.log")
        # Start every flop and latch from a random value rather than zero
        command = [f"{out}/scan_tb", "+verilator+rand+reset+2", "+verilator+seed+7"]
    else:
        say("compiling with Icarus Verilog")
        run(["iverilog", "-g2012", "-o", f"{out}/scan.vvp", "-s", "scan_shift_tb"] + sources,
            f"{out}/compile.log")
        command = ["vvp", "-n", f"{out}/scan.vvp"]
    say("shifting")
    log = f"{out}/scan.log"
    with open(log, "w") as output:
        process = subprocess.Popen(command + [f"+chains={out}/chains.txt"],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            output.write(line)
            if line.startswith("scan") or line.startswith("SCAN"):
                say(line.rstrip())
        process.wait()
    lines = open(log).read().splitlines()
    if process.returncode != 0 or "SCAN PASS" not in lines:
        raise ScanError(f"the shift simulation did not pass, see {log}")


if __name__ == "__main__":
    try:
        main()
    except ScanError as error:
        print(f"scan-sim: {error}")
        print("scan-sim: FAIL")
        sys.exit(1)
    print("scan-sim: PASS")
