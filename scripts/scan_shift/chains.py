#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

buffer_pattern = re.compile(r"^(BUF|HB)")
inverter_pattern = re.compile(r"^(INV|CKINV)")


class Listed:
    def __init__(self):
        self.clock = None
        self.scan_in = None
        self.scan_out = None
        self.flops = []
        self.partition = None


def read_list(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) < 3 or not fields[0].isdigit():
                sys.exit(f"chains: {path} line {number} is not a chain entry")
            chain = chains.setdefault(int(fields[0]), Listed())
            kind = fields[1]
            if kind == "clock":
                chain.clock = fields[2]
            elif kind == "in":
                chain.scan_in = fields[2]
            elif kind == "out":
                chain.scan_out = fields[2]
            elif kind == "partition" and len(fields) == 4 and fields[3].isdigit():
                chain.partition = (fields[2], int(fields[3]))
            elif kind.isdigit() and int(kind) == len(chain.flops):
                chain.flops.append(fields[2])
            else:
                sys.exit(f"chains: {path} line {number} is out of order or unknown")
    if not chains:
        sys.exit(f"chains: {path} lists no chain")
    return chains


# the listed flops of a chain, a partition's chain taken from that partition's list
def expected_flops(listed, sub_list):
    if listed.partition is None:
        return listed.clock, listed.flops
    instance, index = listed.partition
    if index not in sub_list:
        return None, []
    sub = sub_list[index]
    return sub.clock, [f"{instance}/{flop}" for flop in sub.flops]


# netlist names keep their escape, the list has none
def plain(name):
    return re.sub(r"(^|/)\\", r"\1", name)


def differences(expected, traced):
    found = []
    for position in range(max(len(expected), len(traced))):
        listed = expected[position] if position < len(expected) else "nothing"
        netlist_flop = plain(traced[position]) if position < len(traced) else "nothing"
        if listed != netlist_flop:
            found.append(f"position {position}: the netlist has {netlist_flop}, the list {listed}")
    return found


def only_module(modules, path):
    if len(modules) != 1:
        sys.exit(f"chains: {path} holds {len(modules)} modules, one was expected")
    return next(iter(modules.values()))


# Walks back from scan_out[chain] to a scan_in bit. A partition instance on the way contributes its own
# traced chain.
def trace(nets, chain, sub_chains):
    flops = []
    inverters = 0
    bit = f"scan_out[{chain}]"
    seen = set()
    while True:
        root = nets.root(bit)
        if root in seen:
            return flops, inverters, f"a loop at {bit}"
        seen.add(root)
        driver = nets.driver(bit)
        if driver is None:
            count = len(nets.drivers.get(root, []))
            return flops, inverters, f"{count} drivers on {bit}"
        instance, pin, pin_bit = driver
        if instance == "port":
            return flops, inverters, pin
        cell = netlist.cell_pattern.sub("", nets.pins[instance][0])
        if cell in sub_chains and pin == "scan_out":
            index = int(pin_bit[len("scan_out["):-1])
            sub_flops, sub_inverters, sub_end = sub_chains[cell][index]
            flops = [f"{instance}/{flop}" for flop in sub_flops] + flops
            inverters += sub_inverters
            if sub_end != f"scan_in[{index}]":
                return flops, inverters, f"{instance} chain {index} ends at {sub_end}"
            bit = nets.net(instance, "scan_in", f"scan_in[{index}]")
        elif cell.startswith("SDF") and pin == "QN":
            flops.insert(0, instance)
            bit = nets.net(instance, "SI")
        elif buffer_pattern.match(cell):
            bit = nets.net(instance, "A")
        elif inverter_pattern.match(cell):
            inverters += 1
            bit = nets.net(instance, "A")
        else:
            return flops, inverters, f"{cell} {instance} pin {pin}"
        if bit is None:
            return flops, inverters, f"an open input of {instance}"


def trace_all(module, outputs, submodules, sub_chains):
    nets = netlist.Nets(module, outputs, submodules)
    count = len(module.bits("scan_out"))
    return {chain: trace(nets, chain, sub_chains) for chain in range(count)}


def dut_instance(module, clocks, ties):
    lines = []
    for port in module.ports:
        if port in clocks:
            value = "scan_clock"
        elif port in ("scan_in", "scan_out"):
            value = port
        elif port in ("scan_en", "test_mode"):
            value = "1'b1"
        elif port in ties:
            value = ties[port]
        elif module.direction[port] == "input":
            value = "'0"
        else:
            value = ""
        lines.append(f"  .{port}({value})")
    return f"{module.name} dut (\n" + ",\n".join(lines) + "\n);\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--list", required=True)
    parser.add_argument("--partition-netlist")
    parser.add_argument("--partition-list")
    parser.add_argument("--cells", action="append", required=True)
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--tie", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = netlist.cell_outputs(args.cells)
    submodules = {}
    sub_chains = {}
    sub_list = {}
    if args.partition_netlist:
        partition = only_module(netlist.read_netlist(args.partition_netlist), args.partition_netlist)
        submodules[partition.name] = partition
        sub_chains[partition.name] = trace_all(partition, outputs, {}, {})
        sub_list = read_list(args.partition_list)

    module = only_module(netlist.read_netlist(args.netlist), args.netlist)
    chain_list = read_list(args.list)
    chains = trace_all(module, outputs, submodules, sub_chains)

    lengths = []
    inverts = []
    report = []
    details = []
    failed = []
    for chain in sorted(set(chains) | set(chain_list)):
        if chain not in chains:
            failed.append(chain)
            report.append(f"chain {chain}: listed, but the netlist has no scan_out[{chain}]")
            continue
        flops, inverters, end = chains[chain]
        if chain not in chain_list:
            failed.append(chain)
            report.append(f"chain {chain}: {len(flops)} flops traced back to {end}, in no list")
            continue
        listed = chain_list[chain]
        domain, expected = expected_flops(listed, sub_list)
        found = differences(expected, flops)
        if listed.scan_in != end:
            found.insert(0, f"traced back to {end}, listed from {listed.scan_in}")
        if listed.scan_out != f"scan_out[{chain}]":
            found.insert(0, f"listed to {listed.scan_out}")
        if not expected:
            found.insert(0, "no flop listed")
        if found:
            failed.append(chain)
        lengths.append(len(expected))
        inverts.append((len(expected) + inverters) % 2)
        report.append(f"chain {chain}: {len(expected)} flops listed on {domain}, {len(flops)} traced back to {end}, "
                      f"{inverters} inverters{f', {len(found)} DIFFER' if found else ''}")
        report += [f"  {position} {flop}" for position, flop in enumerate(flops)]
        details += [f"chain {chain} {line}" for line in found[:5]]

    ties = dict(item.split("=", 1) for item in args.tie)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "scan_chains.svh"), "w") as handle:
        handle.write(f"localparam int CHAINS = {len(lengths)};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        handle.write(f"localparam bit INVERT [CHAINS] = '{{{', '.join(map(str, inverts))}}};\n")
    with open(os.path.join(args.out, "scan_dut.svh"), "w") as handle:
        handle.write(dut_instance(module, set(args.clock), ties))
    with open(os.path.join(args.out, "chains.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    for line in report:
        if not line.startswith(" "):
            print(line)
    for line in details:
        print(line)

    if failed:
        print(f"SCAN LIST FAIL: {len(failed)} of {len(chains)} chains differ from {args.list}")
        sys.exit(1)
    print(f"SCAN LIST PASS: {len(chains)} chains, {sum(lengths)} flops in the listed order")


if __name__ == "__main__":
    main()
