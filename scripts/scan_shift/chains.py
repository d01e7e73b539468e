#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

record_pattern = re.compile(r"^scan: chain (\d+) (\S+) (\d+) flops$")
buffer_pattern = re.compile(r"^(BUF|HB)")
inverter_pattern = re.compile(r"^(INV|CKINV)")


def read_record(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            match = record_pattern.match(line.strip())
            if match:
                chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if not chains:
        sys.exit(f"chains: no stitched chain is recorded in {path}")
    return chains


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
    parser.add_argument("--record", required=True)
    parser.add_argument("--partition-netlist")
    parser.add_argument("--partition-record")
    parser.add_argument("--cells", action="append", required=True)
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--tie", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = netlist.cell_outputs(args.cells)
    submodules = {}
    sub_chains = {}
    sub_record = {}
    if args.partition_netlist:
        partition = only_module(netlist.read_netlist(args.partition_netlist), args.partition_netlist)
        submodules[partition.name] = partition
        sub_chains[partition.name] = trace_all(partition, outputs, {}, {})
        sub_record = read_record(args.partition_record)

    module = only_module(netlist.read_netlist(args.netlist), args.netlist)
    record = read_record(args.record)
    chains = trace_all(module, outputs, submodules, sub_chains)

    lengths = []
    inverts = []
    report = []
    for chain, (flops, inverters, end) in chains.items():
        if chain in record:
            domain, length = record[chain]
        elif sub_record:
            domain, length = sub_record[chain % len(sub_record)]
        else:
            sys.exit(f"chains: chain {chain} is in no record")
        lengths.append(length)
        inverts.append((length + inverters) % 2)
        agrees = end == f"scan_in[{chain}]" and len(flops) == length
        report.append(f"chain {chain}: {length} flops stitched on {domain}, {len(flops)} traced back to {end}, "
                      f"{inverters} inverters{'' if agrees else ', DIFFERS'}")
        report += [f"  {position} {flop}" for position, flop in enumerate(flops)]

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


if __name__ == "__main__":
    main()
