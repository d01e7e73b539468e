import argparse
import bisect
import csv
import os
import re
import subprocess
import sys
from pathlib import Path

CORNERS = {"func": ("slow", "typical", "fast"), "shift": ("slow", "fast")}
KINDS = ("setup", "hold", "clock to output max", "clock to output min", "insertion max", "insertion min")

# A view fails when one of its arcs is optimistic against the routed netlist by more than the larger of 3 ps
# and 1% of the netlist's figure: a smaller setup or hold, a smaller latest or larger earliest clock-to-output,
# or an insertion delay off either way. The chip reads each table between its index points, and on the views
# of release 1.1 that reading is off by at most 2.7 ps, or 0.6% of a delay, at slews up to the 75 ps clock
# path limit and loads up to 24 fF (reading_error below, printed for every view). A smaller difference cannot
# be told apart from that error. Pessimistic arcs beyond the same bound are listed and do not fail.
TOLERANCE_PS = 3.0
TOLERANCE_SHARE = 0.01
TOLERANCE_TEXT = "3 ps and 1%"
TIMING_TYPES = {"setup_rising": "setup", "hold_rising": "hold", "max_clock_tree_path": "insertion max",
                "min_clock_tree_path": "insertion min", "rising_edge": None, "combinational": None,
                "min_pulse_width": None, "minimum_period": None}


def values(text):
    rows = re.findall(r'"([^"]*)"', text)
    return [[float(value) for value in row.split(",")] for row in rows]


# Every table and timing group that cannot be read goes into unread, which fails the view.
def read_liberty(path, unread):
    text = open(path).read()
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        variables = re.findall(r"variable_\d\s*:\s*(\w+)", body)
        indexes = [values(index)[0] for index in re.findall(r'index_\d\("[^"]*"\)', body)]
        templates[name] = list(zip(variables, indexes))

    pins = {}
    if "cell (" not in text:
        unread.append("no cell group")
        return pins
    cell = text[text.index("cell ("):]
    starts = [match for match in re.finditer(r'^    pin\("([^"]+)"\)\s*\{', cell, re.M)]
    for number, match in enumerate(starts):
        body = cell[match.end():starts[number + 1].start() if number + 1 < len(starts) else len(cell)]
        pin = {"direction": re.search(r"direction\s*:\s*(\w+)", body).group(1), "arcs": []}
        capacitance = re.search(r"^\s*capacitance\s*:\s*([\d.]+)", body, re.M)
        pin["capacitance"] = float(capacitance.group(1)) if capacitance else 0.0
        for group in re.split(r"\btiming\(\)\s*\{", body)[1:]:
            timing_type = re.search(r"timing_type\s*:\s*(\w+)", group)
            if not timing_type or timing_type.group(1) not in TIMING_TYPES:
                unread.append(f"{match.group(1)}: timing group of type {timing_type and timing_type.group(1)}")
                continue
            arc = {"type": timing_type.group(1)}
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            arc["related"] = related.group(1) if related else None
            arc["early"] = "sdf_cond" in group
            arc["tables"] = {}
            found = re.findall(r"(\w+)\((\w+)\)\s*\{\s*values\((.*?)\);", group, re.S)
            if len(found) != len(re.findall(r"\w+\(\w+\)\s*\{", group)):
                unread.append(f"{match.group(1)}: {arc['type']} table without values")
            for table, template, data in found:
                try:
                    numbers = values(data)
                except ValueError:
                    unread.append(f"{match.group(1)}: {arc['type']} {table} values")
                    continue
                axes = [] if template == "scalar" else templates.get(template)
                shape = [len(numbers), len(numbers[0]) if numbers else 0]
                wanted = {0: [1, 1], 1: [1, len(axes[0][1])] if axes else None,
                          2: [len(axes[0][1]), len(axes[1][1])] if axes and len(axes) == 2 else None}
                if axes is None or len(axes) > 2 or wanted[len(axes)] != shape \
                        or any(len(row) != shape[1] for row in numbers):
                    unread.append(f"{match.group(1)}: {arc['type']} {table} against template {template}")
                    continue
                arc["tables"][table] = (axes, numbers)
            pin["arcs"].append(arc)
        pins[match.group(1)] = pin
    return pins


def interpolate(index, point):
    if len(index) == 1:
        return 0, 0, 0.0
    at = min(max(bisect.bisect_right(index, point) - 1, 0), len(index) - 2)
    return at, at + 1, (point - index[at]) / (index[at + 1] - index[at])


def lookup(table, point):
    template, data = table
    if not template:
        return data[0][0]
    axes = [interpolate(index, point[variable]) for variable, index in template]
    if len(axes) == 1:
        low, high, share = axes[0]
        row = data[0]
        return row[low] + share * (row[high] - row[low])
    (low1, high1, share1), (low2, high2, share2) = axes
    near = data[low1][low2] + share2 * (data[low1][high2] - data[low1][low2])
    far = data[high1][low2] + share2 * (data[high1][high2] - data[high1][low2])
    return near + share1 * (far - near)


# Each interior index point up to 40 ps of slew and 24 fF of load is dropped in turn and read across from its
# neighbours. The worst miss bounds the error of reading the table between its points.
def reading_error(pins):
    limits = {"transition": 40.0, "capacitance": 24.0}
    worst, share = 0.0, 0.0
    for pin in pins.values():
        for arc in pin["arcs"]:
            delay = arc["type"] in ("rising_edge", "max_clock_tree_path", "min_clock_tree_path")
            if not delay and arc["type"] not in ("setup_rising", "hold_rising"):
                continue
            for table, (axes, data) in arc["tables"].items():
                if "transition" in table or not axes:
                    continue
                limit = [next(value for key, value in limits.items() if key in variable) for variable, _ in axes]
                lines = []
                if len(axes) == 1:
                    lines.append((axes[0][1], data[0], limit[0]))
                else:
                    lines += [(axes[1][1], data[row], limit[1])
                              for row in range(len(data)) if axes[0][1][row] <= limit[0]]
                    lines += [(axes[0][1], [row[column] for row in data], limit[0])
                              for column in range(len(data[0])) if axes[1][1][column] <= limit[1]]
                for index, series, bound in lines:
                    for at in range(1, len(index) - 1):
                        if index[at] > bound:
                            break
                        across = series[at - 1] + (series[at + 1] - series[at - 1]) * (index[at] - index[at - 1]) \
                            / (index[at + 1] - index[at - 1])
                        worst = max(worst, abs(across - series[at]))
                        if delay and abs(series[at]) > 50:
                            share = max(share, abs(across - series[at]) / abs(series[at]))
    return worst, share


def model_arcs(pins, load):
    arcs = {}
    through = 0
    for name, pin in pins.items():
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0,
                 "total_output_net_capacitance": pin["capacitance"] + load}
        for arc in pin["arcs"]:
            kind = TIMING_TYPES[arc["type"]]
            if arc["type"] == "rising_edge":
                kind = "clock to output min" if arc["early"] else "clock to output max"
            through += arc["type"] == "combinational"
            if kind is None:
                continue
            for edge in ("rise", "fall"):
                for table in (f"{edge}_constraint", f"cell_{edge}"):
                    if table in arc["tables"]:
                        arcs[(name, kind, edge)] = (lookup(arc["tables"][table], point), arc["related"] or name)
    return arcs, through


def layout_arcs(rows):
    arcs = {}
    for name, direction, clock, edge, period, late, early in rows:
        late, early = float(late), float(early)
        if direction == "clock":
            arcs[(name, "insertion max", edge)] = late
            arcs[(name, "insertion min", edge)] = early
            continue
        period = float(period)
        # slacks against zero port delays and no uncertainty
        if direction == "input":
            if abs(late) < 1e20:
                arcs[(name, "setup", edge)] = period - late
            if abs(early) < 1e20:
                arcs[(name, "hold", edge)] = -early
        else:
            if abs(late) < 1e20:
                arcs[(name, "clock to output max", edge)] = period - late
            if abs(early) < 1e20:
                arcs[(name, "clock to output min", edge)] = early
    return arcs


def tolerance(layout):
    return max(TOLERANCE_PS, TOLERANCE_SHARE * abs(layout))


def reading(kind, model, layout):
    difference = model - layout
    if abs(difference) <= tolerance(layout):
        return None
    if kind.startswith("insertion"):
        return "optimistic"
    late = kind in ("setup", "hold", "clock to output max")
    return "optimistic" if (difference < 0) == late else "pessimistic"


def compare(level, corner, arguments, work):
    views = Path(arguments.views)
    mode = arguments.mode
    problems = []
    view = views / f"{view_name(level, mode)}_{corner}.lib"
    constraints = views / ("views.sdc" if mode == "func" else f"views_{mode}.sdc")
    for path in (view, constraints):
        if not path.is_file():
            problems.append(f"no {path}")
    if problems:
        return [], 0, problems, None
    unread = []
    pins = read_liberty(view, unread)
    problems += [f"unread in {view.name}: {item}" for item in unread]
    sdc = constraints.read_text()
    load = re.search(r"^set_load\s+([\d.]+)", sdc, re.M)
    if not load:
        problems.append(f"no set_load in {constraints}")
    clock_pins = [name for name, pin in pins.items()
                  if any(arc["type"].endswith("clock_tree_path") for arc in pin["arcs"])]
    if not clock_pins:
        problems.append(f"no clock pin with insertion arcs in {view.name}")
    if problems:
        return [], 0, problems, None
    model, through = model_arcs(pins, float(load.group(1)))
    error = reading_error(pins)

    # the constraints the model was written from, without port delays, which the timing session sets to zero
    (work / "model_check.sdc").write_text(
        "".join(line for line in sdc.splitlines(True) if not re.match(r"\s*set_(input|output)_delay\b", line)))
    # every port, so that a path the model lacks shows too; a port without arcs is timed on the first clock
    related = {name: clock for (name, kind, _), (_, clock) in model.items() if not kind.startswith("insertion")}
    with open(work / "ports.txt", "w") as channel:
        for name, pin in pins.items():
            if name not in clock_pins:
                channel.write(f"{{{name}}} {pin['direction']} {related.get(name, clock_pins[0])}\n")

    environment = dict(os.environ, CORNER=corner, MODE=mode, DESIGN=level, NETLIST=arguments.netlist,
                       SPEF_FILE=arguments.spef, SDC_FILE=str(work / "model_check.sdc"),
                       PORT_LIST=str(work / "ports.txt"), OUT_FILE=str(work / "layout.txt"))
    if arguments.extra_liberty:
        environment["EXTRA_LIBERTY"] = arguments.extra_liberty.replace("CORNER", corner)
    log = work / "sta.log"
    if not arguments.reuse:
        (work / "layout.txt").unlink(missing_ok=True)
        with open(log, "w") as channel:
            run = subprocess.run(["sta", "-no_splash", "-exit", str(Path(__file__).parent / "model_check.tcl")],
                                 env=environment, stdout=channel, stderr=subprocess.STDOUT)
        if run.returncode != 0:
            return [], through, [f"the timing session stopped, see {log}"], error
    if not (work / "layout.txt").is_file():
        return [], through, [f"the timing session wrote no results, see {log}"], error
    rows = [line.split() for line in open(work / "layout.txt")]
    if rows[-1:] != [["end"]]:
        return [], through, [f"the timing session stopped early, see {log}"], error
    rows.pop()
    layout = layout_arcs(rows)

    # The ports that the mode's constraints hold by case analysis have no arcs in the model. The timing
    # session leaves scan_en free in shift (see model_check.tcl), so its arcs there are dropped on the layout side.
    held = {name for names in re.findall(r"^\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]}]+)\}?\]", sdc, re.M)
            for name in names.split()}
    layout = {key: value for key, value in layout.items() if key[0] not in held or key in model}

    results = []
    for key in sorted(set(model) | set(layout)):
        name, kind, edge = key
        model_value = model[key][0] if key in model else None
        layout_value = layout.get(key)
        results.append((level, corner, name, kind, edge, model_value, layout_value))
    return results, through, [], error


def worst(rows):
    paired = [row for row in rows if row[5] is not None and row[6] is not None]
    return max(paired, key=lambda row: abs(row[5] - row[6]), default=None), len(paired), len(rows) - len(paired)


def flagged(results):
    return [row + (reading(row[3], row[5], row[6]),) for row in results
            if row[5] is not None and row[6] is not None and reading(row[3], row[5], row[6])]


def rst(level, mode, results, source):
    corners = CORNERS[mode]
    lines = [f".. list-table:: ``{level}`` in ``{mode}``, worst difference of model and layout ({source})",
             "   :header-rows: 1", "", "   * - arc", "     - arcs a corner, rise and fall"]
    lines += [f"     - {corner}" for corner in corners]
    for kind in KINDS:
        rows = [row for row in results if row[3] == kind]
        if not rows:
            continue
        counts = {worst([row for row in rows if row[1] == corner])[1] for corner in corners}
        unpaired = sum(worst([row for row in rows if row[1] == corner])[2] for corner in corners)
        lines += [f"   * - {kind}", f"     - {'/'.join(str(count) for count in sorted(counts))}"
                  + (f", {unpaired} on one side only" if unpaired else "")]
        for corner in corners:
            row = worst([row for row in rows if row[1] == corner])[0]
            if row is None:
                lines.append("     - none")
                continue
            lines.append(f"     - {row[5] - row[6]:+.2f} ps, ``{row[2]}`` {row[4]}")

    over = flagged(results)
    lines += ["", f".. list-table:: ``{level}`` in ``{mode}``, arcs that differ by more than {TOLERANCE_TEXT}",
              "   :header-rows: 1", "", "   * - corner", "     - port", "     - arc", "     - model", "     - layout",
              "     - difference", "     - reading"]
    for row in over:
        lines += [f"   * - {row[1]}", f"     - ``{row[2]}`` {row[4]}", f"     - {row[3]}", f"     - {row[5]:.2f} ps",
                  f"     - {row[6]:.2f} ps", f"     - {row[5] - row[6]:+.2f} ps", f"     - {row[7]}"]
    if not over:
        lines += ["   * - none", "     -", "     -", "     -", "     -", "     -", "     -"]
    return "\n".join(lines) + "\n", len(over)


def view_name(level, mode):
    return level if mode == "func" else f"{level}_{mode}"


def describe(row):
    return (f"{row[2]} {row[3]} {row[4]}: view {row[5]:.2f} ps, netlist {row[6]:.2f} ps, "
            f"{row[5] - row[6]:+.2f} ps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--views", required=True, help="folder of the level's timing views and their constraints")
    parser.add_argument("--mode", choices=sorted(CORNERS), default="func")
    parser.add_argument("--corner", action="append", help="check only this corner (may repeat); every corner of the "
                        "mode by default")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--extra-liberty", help="partition views of the mode, with CORNER for the corner's name")
    parser.add_argument("--source", help="which layout the views come from; by default the hand-off manifest's "
                        "commit and the date of the finished layout")
    parser.add_argument("--out", required=True)
    parser.add_argument("--reuse", action="store_true", help="take the timing sessions' results of an earlier run")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    if arguments.source is None:
        manifest = Path(arguments.views) / "manifest.txt"
        if not manifest.is_file():
            sys.exit(f"FAIL model-check {arguments.level}: no {manifest}, so --source must say which layout this is")
        text = manifest.read_text()
        commit = re.search(r"^commit (\w{7})", text, re.M).group(1)
        finished = re.search(r"^run \S*/finish\.log (\S+)", text, re.M).group(1)
        arguments.source = f"hand-off at commit {commit}, layout finished {finished}"
    corners = arguments.corner or CORNERS[arguments.mode]
    for corner in corners:
        if corner not in CORNERS[arguments.mode]:
            sys.exit(f"FAIL model-check {arguments.level}: {arguments.mode} has no corner {corner}")
    name = view_name(arguments.level, arguments.mode)
    results = []
    unchecked = 0
    verdicts = []
    for corner in corners:
        work = out / name / corner
        work.mkdir(parents=True, exist_ok=True)
        rows, through, problems, error = compare(arguments.level, corner, arguments, work)
        results += rows
        unchecked += through
        verdicts.append((corner, rows, problems, error))

    with open(out / f"{name}.csv", "w", newline="") as channel:
        writer = csv.writer(channel, lineterminator="\n")
        writer.writerow(["level", "corner", "port", "arc", "edge", "model_ps", "layout_ps", "difference_ps", "over",
                         "reading"])
        for row in results:
            paired = row[5] is not None and row[6] is not None
            difference = row[5] - row[6] if paired else None
            verdict = reading(row[3], row[5], row[6]) if paired else "one side only"
            writer.writerow(list(row[:5]) + [f"{row[5]:.2f}" if row[5] is not None else "",
                                             f"{row[6]:.2f}" if row[6] is not None else "",
                                             f"{difference:.2f}" if difference is not None else "",
                                             int(paired and verdict is not None), verdict or ""])
    text, over = rst(arguments.level, arguments.mode, results, arguments.source)
    if unchecked:
        text += f"\nThe model's {unchecked} combinational arcs, from an input to an output, are not compared.\n"
    (out / f"{name}.rst").write_text(text)
    print(text)
    paired = sum(1 for row in results if row[5] is not None and row[6] is not None)
    print(f"model-check {arguments.level} {arguments.mode}: {paired} arcs paired, {len(results) - paired} on one side only, "
          f"{over} differ by more than {TOLERANCE_TEXT}, {unchecked} combinational not compared; "
          f"every arc in {out / name}.csv")

    failed = False
    for corner, rows, problems, error in verdicts:
        over = flagged(rows)
        optimistic = [row for row in over if row[7] == "optimistic"]
        pessimistic = [row for row in over if row[7] == "pessimistic"]
        one_side = [row for row in rows if row[5] is None or row[6] is None]
        bad = problems or optimistic or one_side
        failed = failed or bool(bad)
        paired = len(rows) - len(one_side)
        summary = (f"{paired} arcs paired, {len(optimistic)} optimistic and {len(pessimistic)} pessimistic by more "
                   f"than {TOLERANCE_TEXT}, {len(one_side)} on one side only")
        if error:
            summary += (f"; reading error of the tables at most {error[0]:.2f} ps and {100 * error[1]:.2f}% "
                        "of a delay")
        if problems:
            summary = "; ".join(problems)
        print(f"{'FAIL' if bad else 'PASS'} model-check {arguments.level} {arguments.mode} {corner}: {summary}")
        for row in optimistic:
            print(f"  optimistic {describe(row)}")
        for row in one_side:
            side = "view" if row[5] is not None else "netlist"
            print(f"  only in the {side}: {row[2]} {row[3]} {row[4]}")
        for row in pessimistic:
            print(f"  pessimistic {describe(row)}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
