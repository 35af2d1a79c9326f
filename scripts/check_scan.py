#!/usr/bin/env python3
"""Scan shift through every chain of a netlist after scan stitching."""
import argparse
import glob
import os
import re
import subprocess
import sys
import time
from collections import Counter, defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
CHAINS = 16
WANTED_CLOCKS = {"core_clk": 14, "cfg_clk": 1, "fab_clk": 1}
BUFFER = re.compile(r"(BUF|HB\d)")
INVERTER = re.compile(r"(INV|CKINV)")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
FLAVOURS = ("L", "SL")
SPARE_FLOP_PREFIX = "spare_flop_"
SPARE_FLOP = re.compile(r"spare_flop_g(\d{3})$")
SPARE_GROUP = re.compile(r"spare_g(\d{3})_")


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        body = re.search(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.M | re.S)
        if not body:
            raise ValueError(f"no module in {path}")
        declarations = body.group(3)
        self.inputs, self.outputs = set(), set()
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", declarations, re.M):
            for name in (part.strip() for part in names.split(",")):
                bits = [name]
                if width:
                    high, low = map(int, re.findall(r"\d+", width))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                (self.inputs if direction == "input" else self.outputs).update(bits)
        self.instances = {}
        self.pins_of_net = defaultdict(list)
        statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
        connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
        for cell, name, pins in statement.findall(declarations):
            connections = {pin: net.strip() for pin, net in connection.findall(pins) if net.strip()}
            self.instances[name] = (cell, connections)
            for pin, net in connections.items():
                self.pins_of_net[net].append((name, pin))


def kit_models(netlist, out, own_models):
    """Copies of the kit's cell models for every flavour in the netlist, and empty physical cells."""
    sources = sorted(glob.glob(os.path.join(PLATFORM, "verilog/stdcell/asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        raise FileNotFoundError(f"no cell models in {PLATFORM}/verilog/stdcell")
    copies = []
    for flavour in ("R",) + FLAVOURS:
        for source in sources:
            copy = os.path.join(out, os.path.basename(source).replace("_RVT_", f"_{flavour}_"))
            text = open(source).read()
            if flavour != "R":
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            with open(copy, "w") as handle:
                handle.write(text)
            copies.append(copy)
    directions = {}
    for path in copies + own_models:
        for module, body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", open(path).read(), re.M | re.S):
            for direction, names in re.findall(r"\b(input|output)\b\s*(?:logic|wire|reg)?\s*(?:\[[^\]]*\]\s*)?"
                                               r"(\w+(?:\s*,\s*(?!input|output)\w+)*)", body):
                for name in re.split(r"\s*,\s*", names):
                    directions[(module, name)] = direction
    modules = {module for module, _ in directions}
    used = {cell for cell, _ in netlist.instances.values()}
    physical = sorted(cell for cell in used - modules if PHYSICAL.match(cell))
    stubs = os.path.join(out, "physical_cells.v")
    with open(stubs, "w") as handle:
        handle.write("`timescale 1ns/10ps\n")
        handle.writelines(f"module {cell};\nendmodule\n" for cell in physical)
    missing = sorted(used - modules - set(physical))
    return copies + [stubs], directions, missing


def reached(netlist, directions, net):
    """Scan inputs and scan outputs that a net reaches through buffers and inverters, with the inversions on the way."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in netlist.outputs and net.startswith("scan_out["):
            found.append((("PORT", net), inversions))
        for name, pin in netlist.pins_of_net[net]:
            cell, connections = netlist.instances[name]
            if directions.get((cell, pin)) != "input":
                continue
            if cell.startswith("SDF") and pin == "SI":
                found.append(((name, "SI"), inversions))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A" and "Y" in connections:
                pending.append((connections["Y"], inversions + (1 if INVERTER.match(cell) else 0)))
    return found


def clock_root(netlist, directions, net, cache):
    """The clock port behind a clock net, through buffers, inverters and clock gates, with ~ for a falling edge."""
    if net in cache:
        return cache[net]
    cache[net] = None
    root = None
    if net in netlist.inputs:
        root = net
    else:
        drivers = [(name, pin) for name, pin in netlist.pins_of_net[net]
                   if directions.get((netlist.instances[name][0], pin)) == "output"]
        if len(drivers) == 1:
            name, pin = drivers[0]
            cell, connections = netlist.instances[name]
            if cell.startswith("ICG") and "CLK" in connections:
                root = clock_root(netlist, directions, connections["CLK"], cache)
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and "A" in connections:
                source = clock_root(netlist, directions, connections["A"], cache)
                if source and INVERTER.match(cell):
                    source = source[1:] if source.startswith("~") else "~" + source
                root = source
    cache[net] = root
    return root


def trace_chains(netlist, directions, faults):
    chains = []
    clock_cache = {}
    for index in range(CHAINS):
        net = f"scan_in[{index}]"
        if net not in netlist.inputs:
            faults.append(f"no port {net}")
            chains.append(None)
            continue
        flops, inversions, broken = [], 0, False
        while not broken:
            ends = reached(netlist, directions, net)
            if len(ends) != 1:
                targets = ", ".join(f"{owner}/{pin}" for (owner, pin), _ in ends[:4]) or "nothing"
                faults.append(f"chain {index}: {net} reaches {targets}, not one scan input or scan output")
                broken = True
                break
            (owner, pin), hops = ends[0]
            inversions += hops
            if owner == "PORT":
                if pin != f"scan_out[{index}]":
                    faults.append(f"chain {index} ends at {pin}")
                    broken = True
                break
            if owner in flops:
                faults.append(f"chain {index} loops at {owner}")
                broken = True
                break
            flops.append(owner)
            inversions += 1
            net = netlist.instances[owner][1].get("QN")
            if net is None:
                faults.append(f"chain {index}: {owner} drives nothing from QN")
                broken = True
        if broken or not flops:
            if not broken:
                faults.append(f"chain {index} holds no flop")
            chains.append(None)
            continue
        clocks = Counter(clock_root(netlist, directions, netlist.instances[flop][1].get("CLK"), clock_cache)
                         for flop in flops)
        if len(clocks) != 1 or None in clocks:
            listed = ", ".join(f"{count} on {clock}" for clock, count in clocks.most_common())
            faults.append(f"chain {index} mixes clocks: {listed}")
        chains.append({"flops": flops, "inverts": inversions % 2, "clock": clocks.most_common(1)[0][0]})
    return chains


def check_spare_flops(netlist, directions, chained, faults):
    """Spare flops apart from the chains: one a grid group, clock on a tie cell, in no chain."""
    groups = {match.group(1) for match in map(SPARE_GROUP.match, netlist.instances) if match}
    flops = sorted(name for name in netlist.instances if name.startswith(SPARE_FLOP_PREFIX))
    clock_cache = {}
    flop_groups = set()
    for name in flops:
        cell, connections = netlist.instances[name]
        match = SPARE_FLOP.match(name)
        if not match or match.group(1) not in groups:
            faults.append(f"spare flop {name} belongs to no grid group")
        else:
            flop_groups.add(match.group(1))
        if not cell.startswith("SDF"):
            faults.append(f"spare flop {name} is a {cell}, not a scan flop")
        clock = connections.get("CLK")
        tied = clock and any(netlist.instances[owner][0].startswith("TIE")
                             and directions.get((netlist.instances[owner][0], pin)) == "output"
                             for owner, pin in netlist.pins_of_net[clock])
        if not tied:
            root = clock_root(netlist, directions, clock, clock_cache) if clock else None
            faults.append(f"spare flop {name} has its clock on {clock or 'no net'}"
                          f"{f' ({root})' if root and root != clock else ''}, not on a tie cell")
        if name in chained:
            faults.append(f"spare flop {name} stands in a chain")
    if not groups:
        faults.append("no spare groups in the netlist")
    if groups - flop_groups:
        faults.append(f"{len(groups - flop_groups)} spare groups have no spare flop, such as g{min(groups - flop_groups)}")
    return len(flops)


def shift(args, chains, faults):
    started = time.time()
    run = subprocess.run(args.simulate, shell=True, capture_output=True, text=True)
    print(f"FIGURE scan_simulation_s {time.time() - started:.1f}")
    with open(os.path.join(args.out, "run.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    results = {}
    for line in run.stdout.splitlines():
        found = re.match(r"SCAN chain (\d+) length (\d+) inverts (\d) compared (\d+) mismatches (\d+) first (-?\d+)", line)
        if found:
            results[int(found.group(1))] = tuple(map(int, found.groups()[1:]))
        elif line.startswith("SCAN FAIL"):
            faults.append(line)
    if run.returncode or "SCAN END" not in run.stdout or len(results) != CHAINS:
        faults.append(f"the shift run did not finish (exit {run.returncode}), see {args.out}/run.log")
        return
    compared = sum(result[2] for result in results.values())
    wrong = sum(result[3] for result in results.values())
    print(f"FIGURE scan_compared_bits {compared}")
    print(f"FIGURE scan_mismatches {wrong}")
    for index, (length, inverts, bits, mismatches, first) in sorted(results.items()):
        if (length, inverts) != (len(chains[index]["flops"]), chains[index]["inverts"]):
            faults.append(f"chain {index}: the testbench read {length} flops, inverting {inverts}")
        if mismatches:
            faults.append(f"chain {index} ({length} flops, {'inverting' if inverts else 'not inverting'}): "
                          f"{mismatches} of {bits} bits wrong, the first after {first + 1} shifts")
        elif bits < 256:
            faults.append(f"chain {index}: only {bits} bits compared")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="folder of the chain table, file list and logs")
    parser.add_argument("--simulate", required=True, help="command that runs the file list in OUT/files.f")
    parser.add_argument("--models", nargs="*", default=sorted(glob.glob(os.path.join(ROOT, "tb/models/fakeram_*.sv"))))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    faults = []

    try:
        netlist = Netlist(args.netlist)
        models, directions, missing = kit_models(netlist, args.out, args.models)
    except (OSError, ValueError) as error:
        sys.exit(f"check_scan: {error}")
    if missing:
        faults.append(f"no model for {', '.join(missing[:4])}")
    chains = trace_chains(netlist, directions, faults)
    traced = [chain for chain in chains if chain]
    per_clock = Counter(chain["clock"] for chain in traced)
    chained = {flop for chain in traced for flop in chain["flops"]}
    scan_flops = {name for name, (cell, _) in netlist.instances.items()
                  if cell.startswith("SDF") and not name.startswith(SPARE_FLOP_PREFIX)}
    spare_faults = []
    spare_flops = check_spare_flops(netlist, directions, chained, spare_faults)
    print(f"FIGURE scan_chains {len(traced)}")
    for clock in WANTED_CLOCKS:
        print(f"FIGURE scan_chains_{clock} {per_clock.get(clock, 0)}")
    print(f"FIGURE scan_flops {len(scan_flops)}")
    print(f"FIGURE scan_flops_outside_chains {len(scan_flops - chained)}")
    print(f"FIGURE scan_spare_flops {spare_flops}")
    if traced:
        print(f"FIGURE scan_chain_longest {max(len(chain['flops']) for chain in traced)}")
        print(f"FIGURE scan_chain_shortest {min(len(chain['flops']) for chain in traced)}")
    for index, chain in enumerate(chains):
        if chain:
            print(f"check_scan: chain {index} {len(chain['flops'])} flops on {chain['clock']}, "
                  f"{'inverting' if chain['inverts'] else 'not inverting'}")
    if dict(per_clock) != WANTED_CLOCKS:
        faults.append("chains by clock: " + ", ".join(f"{clock} {count}" for clock, count in sorted(per_clock.items(), key=str))
                      + ", not core_clk 14, cfg_clk 1 and fab_clk 1")
    if scan_flops - chained:
        faults.append(f"{len(scan_flops - chained)} scan flops are in no chain, such as {sorted(scan_flops - chained)[0]}")
    if spare_faults:
        faults.extend(spare_faults)
    else:
        print(f"check_scan: spare flops {spare_flops}, clock tied, in no chain")

    if not faults:
        with open(os.path.join(args.out, "chains.hex"), "w") as table:
            table.writelines(f"{(chain['inverts'] << 31) | len(chain['flops']):08x}\n" for chain in chains)
        with open(os.path.join(args.out, "files.f"), "w") as files:
            files.writelines(f"{os.path.abspath(path)}\n" for path in models + args.models
                             + [args.netlist, os.path.join(ROOT, "tests/scan/scan_shift_tb.sv")])
        shift(args, chains, faults)

    for fault in faults[:20]:
        print(f"check_scan: {fault}")
    print(f"check_scan: {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
