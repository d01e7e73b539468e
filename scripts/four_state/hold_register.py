#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan_shift"))
import netlist


# the register that drives an output, through buffers and inverters
def output_register(nets, port):
    bit = port
    for _ in range(64):
        driver = nets.driver(bit)
        if driver is None or driver[0] == "port":
            break
        instance, pin, _ = driver
        cell = netlist.cell_pattern.sub("", nets.pins[instance][0])
        if cell.startswith(("DFF", "SDF")):
            return instance, nets.net(instance, "D"), nets.net(instance, pin)
        if not cell.startswith(("BUF", "HB", "INV", "CKINV")):
            break
        bit = nets.net(instance, "A")
    sys.exit(f"hold_register: no register drives {port} through buffers alone")


# The register's D pin is fed from its own output, so it keeps its unknown start value through reset,
# as a register whose reset was lost would.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("--cells", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modules = netlist.read_netlist(args.netlist)
    if len(modules) != 1:
        sys.exit(f"hold_register: {args.netlist} holds {len(modules)} modules, one was expected")
    module = next(iter(modules.values()))
    nets = netlist.Nets(module, netlist.cell_outputs(args.cells), {})
    instance, data_net, output_net = output_register(nets, args.port)

    with open(args.netlist) as handle:
        text = handle.read()
    match = re.search(r"(?<=\s)" + re.escape(instance) + r"\s*\(([^;]*?)\.D\(([^)]*)\)", text)
    if not match or match.group(2).strip() != data_net:
        sys.exit(f"hold_register: no D pin of {instance} in the netlist")
    text = text[:match.start(2)] + output_net + text[match.end(2):]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"hold_register: {instance} drives {args.port} and now loads its own output {output_net}")


if __name__ == "__main__":
    main()
