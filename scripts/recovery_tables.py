#!/usr/bin/env python3
"""Power, area, Vt and hold tables of one routed level, as reStructuredText on standard output."""

import argparse
import collections
import json
import os
import re
import sys

POWER_FIGURES = [
    ("total", "power_mw"),
    ("internal", "internal_power_mw"),
    ("switching", "switching_power_mw"),
    ("leakage", "leakage_power_mw"),
    ("clock", "clock_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("macro", "macro_power_mw"),
]
INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SLACK_COLUMNS = ["instance", "cell", "setup_slack_ps"]
HOLD_COLUMNS = ["instance", "cell", "class", "pin_slack_ps", "path_slack_ps", "hold_delay_ps", "hold_cells", "startpoint",
                "endpoint", "launch_clock_ps", "capture_clock_ps", "launch_clock_net", "capture_clock_net",
                "endpoint_slack_ps"]
HOLD_BINS = [(None, 0.0, "below 0"), (0.0, 5.0, "0 to 5"), (5.0, 10.0, "5 to 10"), (10.0, 20.0, "10 to 20"),
             (20.0, 40.0, "20 to 40"), (40.0, None, "above 40")]
KINDS = ["clock tree", "hold cells", "port buffers", "repair buffers", "registers", "memories", "partitions",
         "other logic"]
FLAVOURS = ["R", "L", "SL"]
SLACK_STEPS = [10.0, 30.0, 60.0, 120.0, 240.0]
CELL_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef"]

# a net with more pins than this (resets, scan enable) says nothing about which unit a cell serves
UNIT_NET_PINS = 32


class InputError(Exception):
    pass


def need_file(path):
    if not os.path.isfile(path):
        raise InputError(f"missing input {path}")
    return path


# inputs

def read_report(run):
    path = need_file(os.path.join(run, "report.json"))
    with open(path) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise InputError(f"{path}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise InputError(f"{path}: no figures")
    for _, key in POWER_FIGURES + [("cell area", "cell_area_um2")]:
        if not isinstance(figures.get(key), (int, float)):
            raise InputError(f"{path}: no figure {key}")
    return report


def read_instance_power(run):
    path = need_file(os.path.join(run, "power", "instances.tsv"))
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != INSTANCE_COLUMNS:
            raise InputError(f"{path}: columns {header}, expected {INSTANCE_COLUMNS}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(INSTANCE_COLUMNS):
                raise InputError(f"{path}:{number}: unparsed line: {line.strip()[:120]}")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line: {line.strip()[:120]}")
            if fields[0] in power:
                raise InputError(f"{path}:{number}: {fields[0]} listed twice")
            power[fields[0]] = (fields[1], [value * 1e3 for value in values])
    if not power:
        raise InputError(f"{path}: no instances")
    return power


def read_lefs(paths):
    sizes = {}
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(need_file(path)) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif macro and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return sizes, directions


def read_components(path):
    components = {}
    declared = None
    statement = ""
    with open(need_file(path)) as handle:
        for line in handle:
            if declared is None:
                match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
            if not match:
                raise InputError(f"{path}: unparsed component: {statement.strip()[:120]}")
            components[match.group(1).replace("\\", "")] = match.group(2)
            statement = ""
    if declared is None:
        raise InputError(f"{path}: no COMPONENTS section")
    if len(components) != declared:
        raise InputError(f"{path}: {len(components)} components read, {declared} declared")
    return components


def net_names(expression):
    names = []
    for part in re.split(r"[{},]", expression):
        part = part.strip()
        if not part or re.match(r"^\d+'[bhd]", part):
            continue
        names.append(part[1:].strip() if part.startswith("\\") else part)
    return names


def read_netlist(path):
    """Instances with their (pin, net) pairs, nets joined by assigns, and the module's ports."""
    with open(need_file(path)) as handle:
        text = handle.read()
    body = re.search(r"\bmodule\s+\S+\s*\(.*?\);(.*)\bendmodule\b", text, re.S)
    if not body:
        raise InputError(f"{path}: no module")
    instances = {}
    aliases = {}
    ports = set()
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("wire", "input", "output", "inout"):
            names = re.sub(r"^\s*\[\d+:\d+\]", "", words[1]).split(",")
            if words[0] != "wire":
                ports.update(name.strip() for name in names)
            continue
        if words[0] == "assign":
            match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if not match:
                raise InputError(f"{path}: unparsed assign: {statement[:120]}")
            left, right = net_names(match.group(1)), net_names(match.group(2))
            if left and right:
                aliases.setdefault(left[0], set()).add(right[0])
                aliases.setdefault(right[0], set()).add(left[0])
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise InputError(f"{path}: unparsed statement: {statement[:120]}")
        master, name, connections = match.groups()
        name = name.lstrip("\\")
        pins = []
        for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
            for net in net_names(expression):
                pins.append((pin, net))
        instances[name] = (master, pins)
    return instances, aliases, ports


def read_slack(path):
    slack = {}
    with open(need_file(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != SLACK_COLUMNS:
            raise InputError(f"{path}: columns {header}, expected {SLACK_COLUMNS}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise InputError(f"{path}:{number}: unparsed line: {line.strip()[:120]}")
            try:
                slack[fields[0]] = None if fields[2] == "-" else float(fields[2])
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line: {line.strip()[:120]}")
    return slack


def read_hold_paths(path):
    paths = []
    comments = []
    with open(need_file(path)) as handle:
        lines = handle.read().splitlines()
    while lines and lines[0].startswith("#"):
        comments.append(lines.pop(0)[1:].strip())
    if not lines or lines[0].split("\t") != HOLD_COLUMNS:
        raise InputError(f"{path}: columns {lines[0].split(chr(9)) if lines else None}, expected {HOLD_COLUMNS}")
    for number, line in enumerate(lines[1:], 2 + len(comments)):
        fields = line.split("\t")
        if len(fields) != len(HOLD_COLUMNS):
            raise InputError(f"{path}:{number}: unparsed line: {line[:120]}")
        row = dict(zip(HOLD_COLUMNS, fields))
        for key in ("pin_slack_ps", "path_slack_ps", "hold_delay_ps", "endpoint_slack_ps"):
            try:
                row[key] = None if row[key] == "-" else float(row[key])
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line: {line[:120]}")
        paths.append(row)
    if not paths:
        raise InputError(f"{path}: no hold cells")
    return paths, comments


def hold_bin(value):
    for low, high, label in HOLD_BINS:
        if (low is None or value >= low) and (high is None or value < high):
            return label
    raise ValueError(value)


def read_hold_classes(path):
    classes = []
    total = None
    with open(need_file(path)) as handle:
        for line in handle:
            if not line.startswith("hold cells:"):
                continue
            match = re.match(r"hold cells: total (\d+)$", line.strip())
            if match:
                total = int(match.group(1))
                continue
            match = re.match(r"hold cells: (\S.*\S)\s+(\d+)$", line.strip())
            if not match:
                raise InputError(f"{path}: unparsed line: {line.strip()}")
            classes.append((match.group(1), int(match.group(2))))
    if total is None:
        raise InputError(f"{path}: no total")
    if sum(count for _, count in classes) != total:
        raise InputError(f"{path}: classes add up to {sum(count for _, count in classes)}, total {total}")
    return classes, total


# classification

def physical(master):
    return re.match(r"(FILLER|TAPCELL|DECAP)", master) is not None


def standard(master):
    return re.search(r"_ASAP7_75t_(R|L|SL)$", master) is not None


def flavour(master):
    return re.search(r"_ASAP7_75t_(R|L|SL)$", master).group(1)


def clock_cells(instances, aliases, ports, directions):
    """Buffers, inverters and clock gates reached from the clock ports through their clock inputs."""
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins:
            if directions.get(master, {}).get(pin) == "INPUT":
                loads[net].append((name, pin))
    tree = set()
    nets = [port for port in ports if re.search(r"clk$", port)]
    if not nets:
        raise InputError("no clock port (name ending in clk)")
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        nets.extend(aliases.get(net, ()))
        for name, pin in loads[net]:
            master = instances[name][0]
            carries = (re.match(r"(BUF|INV|CKINV|HB)", master) and pin == "A") or \
                (master.startswith("ICG") and pin == "CLK")
            if not carries or name in tree:
                continue
            tree.add(name)
            for out_pin, out_net in instances[name][1]:
                if directions[master].get(out_pin) == "OUTPUT":
                    nets.append(out_net)
    return tree, seen


def kind_of(name, master, tree, blocks):
    if master in blocks:
        return "partitions"
    if not standard(master):
        return "memories"
    if name in tree:
        return "clock tree"
    if re.match(r"(eco_)?hold\d+$", name) or master.startswith("HB"):
        return "hold cells"
    if re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", master):
        return "registers"
    if re.match(r"(input|output)\d+$", name):
        return "port buffers"
    if re.match(r"(eco_)?(rebuffer|split|load_slew|wire|max_length|max_cap|fanout|buffer)\d+$", name):
        return "repair buffers"
    return "other logic"


def named_unit(name, master, blocks):
    if master in blocks:
        return name
    if "." in name:
        return name.split(".", 1)[0]
    if re.search(r"\$_", name) and re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", master):
        return "top level"
    return None


def assign_units(instances, aliases, kinds, tree, clock_nets, blocks):
    """Named cells give their unit; every other cell takes the unit of the nearest named cell by net hops."""
    members = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        if kinds[name] is None or master in blocks:
            continue
        for _, net in pins:
            if net not in clock_nets:
                members[net].append(name)
    joined = {}
    for net in members:
        group = {net} | aliases.get(net, set())
        joined[net] = sorted({cell for other in group for cell in members.get(other, ())})
    units = {}
    queue = collections.deque()
    for name in sorted(instances):
        unit = named_unit(name, instances[name][0], blocks)
        if unit and kinds[name] is not None:
            units[name] = unit
            if name not in tree:
                queue.append(name)
    while queue:
        name = queue.popleft()
        for _, net in instances[name][1]:
            neighbours = joined.get(net, ())
            if len(neighbours) > UNIT_NET_PINS:
                continue
            for other in neighbours:
                if other not in units and other not in tree:
                    units[other] = units[name]
                    queue.append(other)

    # a tree cell is shared out by the units of the registers and memories below it
    drivers = {}
    for name in tree:
        for pin, net in instances[name][1]:
            if pin in ("Y", "GCLK"):
                drivers[net] = name
    below = collections.defaultdict(list)
    direct = collections.defaultdict(collections.Counter)
    for name, (master, pins) in instances.items():
        if kinds[name] is None:
            continue
        for pin, net in pins:
            driver = drivers.get(net)
            if driver is None or driver == name or pin in ("Y", "GCLK"):
                continue
            if name in tree:
                below[driver].append(name)
            else:
                direct[driver][units.get(name, "unassigned")] += 1
    shares = {}

    def sinks_of(name):
        if name not in shares:
            counts = collections.Counter(direct[name])
            for child in below[name]:
                counts.update(sinks_of(child))
            shares[name] = counts
        return shares[name]

    sys.setrecursionlimit(10000)
    for name in tree:
        counts = sinks_of(name)
        total = sum(counts.values())
        units[name] = {unit: count / total for unit, count in counts.items()} if total else {"unassigned": 1.0}
    for name in instances:
        if kinds[name] is not None and name not in units:
            units[name] = "unassigned"
    return units


# output

def table(title, header, rows, source):
    lines = [title, "~" * len(title), "", ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        lines.extend("     - " + str(cell) for cell in row[1:])
    lines += ["", source, ""]
    return "\n".join(lines)


def milliwatts(value):
    return f"{value:.3f}"


def area(value):
    return f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", required=True, help="sign-off run folder (report.json, power/instances.tsv)")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--slack", required=True, help="per-cell setup slack from recovery_timing.tcl")
    parser.add_argument("--extra-lef", action="append", default=[])
    parser.add_argument("--partition-run", help="sign-off run of the partition placed in this level")
    parser.add_argument("--hold-classes", help="log of hold_classes.tcl for this level")
    parser.add_argument("--hold-paths", help="hold paths through the hold cells at FF from recovery_timing.tcl")
    args = parser.parse_args()

    report = read_report(args.run)
    figures = report["figures"]
    power = read_instance_power(args.run)
    lef_dir = os.path.join(args.platform, "lef")
    lefs = [os.path.join(lef_dir, name) for name in CELL_LEFS]
    lefs += sorted(os.path.join(lef_dir, name) for name in os.listdir(lef_dir) if name.startswith("fake"))
    sizes, directions = read_lefs(lefs + args.extra_lef)
    components = read_components(args.def_file)
    instances, aliases, ports = read_netlist(args.netlist)
    slack = read_slack(args.slack)

    for name, master in components.items():
        if master not in sizes:
            raise InputError(f"{args.def_file}: {name} is a {master}, which no LEF describes")
        if name not in power:
            raise InputError(f"{name} of {args.def_file} is missing from the instance power table")
    for name in power:
        if name not in components:
            raise InputError(f"{name} of the instance power table is missing from {args.def_file}")
    for name, (master, _) in instances.items():
        if components.get(name) != master:
            raise InputError(f"{name} is a {master} in {args.netlist} and a {components.get(name)} in the DEF")
    logical = {name for name, master in components.items() if not physical(master)}
    missing = sorted(logical - set(instances))
    if missing:
        raise InputError(f"{len(missing)} cells of the DEF are missing from {args.netlist}: {missing[:3]}")

    blocks = {master for master in set(components.values()) if not standard(master)
              and not master.startswith("fake") and not physical(master)}
    partition_power = None
    if blocks:
        if not args.partition_run:
            raise InputError(f"{args.level} places {sorted(blocks)}, so --partition-run is needed")
        partition_power = read_report(args.partition_run)["figures"]["power_mw"]

    tree, clock_nets = clock_cells(instances, aliases, ports, directions)
    kinds = {name: None if physical(master) else kind_of(name, master, tree, blocks)
             for name, master in components.items()}
    units = assign_units(instances, aliases, kinds, tree, clock_nets, blocks)

    run_name = report.get("name", os.path.basename(os.path.normpath(args.run)))
    out = []
    out.append(f"{args.level}\n{'-' * len(args.level)}\n")
    out.append(f"Sign-off run ``{run_name}`` (verdict {report.get('verdict', 'none')}), layout "
               f"``{args.def_file}``, netlist ``{args.netlist}``.\n")

    # sign-off power split
    total_tsv = sum(values[3] for _, values in power.values())
    partition_total = partition_power * sum(1 for master in components.values() if master in blocks) \
        if blocks else 0.0
    rows = [[label, milliwatts(figures[key])] for label, key in POWER_FIGURES]
    rows.append(["sum of the instance power table", milliwatts(total_tsv)])
    if blocks:
        rows.append(["partitions at their own sign-off total", milliwatts(partition_total)])
    memories = sum(1 for master in components.values() if master.startswith("fake"))
    rows.append([f"report total less the two sums above ({memories} memories in the level)",
                 milliwatts(figures["power_mw"] - total_tsv - partition_total)])
    out.append(table("Power", ["figure", "mW"], rows,
                     f"Source: ``{os.path.join(args.run, 'report.json')}`` (figures ``*power_mw``), and the sum of "
                     f"``total_w`` in ``power/instances.tsv`` of the same run."))

    # power and area by unit and kind
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    area_by_kind = collections.defaultdict(float)
    count_by_kind = collections.Counter()
    power_by_kind = collections.defaultdict(float)
    for name, master in components.items():
        kind = kinds[name]
        if kind is None:
            area_by_kind["physical"] += sizes[master]
            count_by_kind["physical"] += 1
            continue
        value = partition_power if master in blocks else power[name][1][3]
        share = units[name] if isinstance(units[name], dict) else {units[name]: 1.0}
        for unit, part in share.items():
            by_unit[unit][kind] += value * part
        power_by_kind[kind] += value
        area_by_kind[kind] += sizes[master]
        count_by_kind[kind] += 1
    used = [kind for kind in KINDS if count_by_kind[kind]]
    rows = []
    for unit in sorted(by_unit, key=lambda unit: -sum(by_unit[unit].values())):
        rows.append([unit] + [milliwatts(by_unit[unit][kind]) for kind in used]
                    + [milliwatts(sum(by_unit[unit].values()))])
    rows.append(["all"] + [milliwatts(power_by_kind[kind]) for kind in used]
                + [milliwatts(sum(power_by_kind.values()))])
    source = (f"Source: ``total_w`` of ``{os.path.join(args.run, 'power', 'instances.tsv')}`` in mW. A named cell "
              f"belongs to the unit before the first dot of its name; any other cell takes the unit of the nearest "
              f"named cell across the netlist's nets (nets of more than {UNIT_NET_PINS} pins and clock nets not "
              f"followed). A clock tree cell is shared out by the units of the registers and memories that it clocks.")
    if blocks:
        source += (f" Each partition instance counts at its own sign-off total, {milliwatts(partition_power)} mW "
                   f"(``{os.path.join(args.partition_run, 'report.json')}``), since this table gives it 0.")
    out.append(table("Power by unit and kind of cell (mW)", ["unit"] + used + ["total"], rows, source))

    # kinds of cell and their names
    patterns = collections.defaultdict(collections.Counter)
    for name, master in components.items():
        if kinds[name] is None:
            continue
        pattern = "(synthesis name)" if re.match(r"_\d+_$", name) else \
            "(named in a unit)" if named_unit(name, master, blocks) else re.sub(r"\d+", "N", name)
        patterns[kinds[name]][pattern] += 1
    rows = []
    for kind in used:
        listed = ", ".join(f"``{pattern}`` {count}" for pattern, count in patterns[kind].most_common(8))
        rows.append([kind, count_by_kind[kind], area(area_by_kind[kind]),
                     milliwatts(power_by_kind[kind]), listed])
    rows.append(["physical (fill, tap, end cap)", count_by_kind["physical"], area(area_by_kind["physical"]), "0", ""])
    placed = sum(area_by_kind[kind] for kind in used if kind not in ("memories", "partitions"))
    rows.append(["standard cells without physical cells", sum(count_by_kind[kind] for kind in used
                                                              if kind not in ("memories", "partitions")),
                 area(placed), "", f"sign-off ``cell_area_um2`` {area(figures['cell_area_um2'])}"])
    out.append(table("Cells, area and power by kind", ["kind", "cells", "area (um2)", "power (mW)", "names"], rows,
                     f"Source: components of ``{args.def_file}`` with the SIZE of their LEF macro (the platform's "
                     f"``{', '.join(CELL_LEFS)}`` and memory LEFs), power as above. Clock tree cells are the "
                     f"buffers, inverters and clock gates reached from the clock ports through their clock inputs "
                     f"in ``{args.netlist}``; hold cells are named ``holdN`` or ``eco_holdN`` by the hold repair, or "
                     f"are delay cells (HB*) elsewhere; registers are DFF*, SDF* and latches."))

    # Vt mix and setup slack
    cells_by_flavour = collections.defaultdict(list)
    for name, master in components.items():
        if kinds[name] is None or not standard(master):
            continue
        if name not in slack:
            raise InputError(f"{name} has no entry in {args.slack}")
        cells_by_flavour[flavour(master)].append((name, master))
    total_cells = sum(len(cells) for cells in cells_by_flavour.values())
    rows = []
    worst_all = None
    for flavour_name in FLAVOURS:
        cells = cells_by_flavour[flavour_name]
        values = [slack[name] for name, _ in cells if slack[name] is not None]
        worst = min(values) if values else None
        if worst is not None and (worst_all is None or worst < worst_all):
            worst_all = worst
        rows.append([flavour_name, len(cells), f"{100.0 * len(cells) / total_cells:.2f}",
                     area(sum(sizes[master] for _, master in cells)),
                     "-" if worst is None else f"{worst:+.1f}"]
                    + [sum(1 for value in values if value > step) for step in SLACK_STEPS]
                    + [len(cells) - len(values)])
    out.append(table("Vt mix and setup slack at SS",
                     ["flavour", "cells", "share (%)", "area (um2)", "worst setup slack (ps)"]
                     + [f"above +{step:.0f} ps" for step in SLACK_STEPS] + ["no timed path"], rows,
                     f"Source: cell suffix ``_ASAP7_75t_R/_L/_SL`` of the DEF's standard cells without physical "
                     f"cells; slack from ``{args.slack}``, the worst setup slack over every pin of the cell (the worst "
                     f"path through it) in the functional mode at SS with the layout's extracted parasitics. A cell "
                     f"counts above a step when every path through it has more slack. The worst cell slack here is "
                     f"{'-' if worst_all is None else f'{worst_all:+.1f}'} ps against the sign-off's "
                     f"{figures.get('setup_slack_func_SS_ns', float('nan')) * 1e3:+.1f} ps "
                     f"(``setup_slack_func_SS_ns``), which comes from the sign-off's own extraction."))

    rows = []
    for kind in used:
        if kind in ("memories", "partitions"):
            continue
        counts = collections.Counter(flavour(components[name]) for name in components if kinds[name] == kind)
        rows.append([kind] + [counts[flavour_name] for flavour_name in FLAVOURS])
    out.append(table("Vt flavour by kind of cell", ["kind"] + FLAVOURS, rows, "Source: as above."))

    if args.hold_classes:
        classes, total = read_hold_classes(args.hold_classes)
        rows = [[name, count] for name, count in classes] + [["total", total]]
        out.append(table("Hold cells by the path that they delay", ["class", "cells"], rows,
                         f"Source: ``{args.hold_classes}``, written by ``scripts/hold_classes.tcl`` (``make "
                         f"hold-classes``), which counts the instances named ``holdN`` of the final database."))
    if args.hold_paths:
        paths, comments = read_hold_paths(args.hold_paths)
        endpoints = {}
        by_class = collections.defaultdict(list)
        for row in paths:
            by_class[row["class"]].append(row)
            if row["endpoint_slack_ps"] is not None:
                endpoints[row["endpoint"]] = (row["class"], row["endpoint_slack_ps"])
        rows = []
        for name in sorted(by_class, key=lambda name: -len(by_class[name])):
            ends = [slack_value for class_name, slack_value in endpoints.values() if class_name == name]
            bins = collections.Counter(hold_bin(value) for value in ends)
            delays = [row["hold_delay_ps"] for row in by_class[name] if row["hold_delay_ps"] is not None]
            rows.append([name, len(by_class[name]), len(ends)] + [bins[label] for _, _, label in HOLD_BINS]
                        + [f"{min(ends):+.1f}" if ends else "-",
                           f"{sum(delays) / len(delays):.1f}" if delays else "-"])
        bins = collections.Counter(hold_bin(value) for _, value in endpoints.values())
        rows.append(["all", len(paths), len(endpoints)] + [bins[label] for _, _, label in HOLD_BINS]
                    + [f"{min(value for _, value in endpoints.values()):+.1f}" if endpoints else "-", ""])
        out.append(table("Hold slack behind the hold cells at FF",
                         ["class", "hold cells", "endpoints"] + [f"{label} ps" for _, _, label in HOLD_BINS]
                         + ["worst (ps)", "hold delay on the path, mean (ps)"], rows,
                         f"Source: ``{args.hold_paths}`` ({'; '.join(comments)}): the worst hold path through each "
                         f"hold cell at FF in the functional mode with the layout's extracted parasitics. Endpoints "
                         f"are counted once, at their own worst hold slack; the hold delay is the sum of the delays "
                         f"of the hold cells on the cell's worst path. The class is that of hold_classes.tcl."))
    print("\n".join(out))


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"recovery_tables: {error}", file=sys.stderr)
        sys.exit(1)
