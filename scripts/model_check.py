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


def values(text):
    rows = re.findall(r'"([^"]*)"', text)
    return [[float(value) for value in row.split(",")] for row in rows]


def read_liberty(path):
    text = open(path).read()
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        variables = re.findall(r"variable_\d\s*:\s*(\w+)", body)
        indexes = [values(index)[0] for index in re.findall(r'index_\d\("[^"]*"\)', body)]
        templates[name] = list(zip(variables, indexes))

    pins = {}
    cell = text[text.index("cell ("):]
    starts = [match for match in re.finditer(r'^    pin\("([^"]+)"\)\s*\{', cell, re.M)]
    for number, match in enumerate(starts):
        body = cell[match.end():starts[number + 1].start() if number + 1 < len(starts) else len(cell)]
        pin = {"direction": re.search(r"direction\s*:\s*(\w+)", body).group(1), "arcs": []}
        capacitance = re.search(r"^\s*capacitance\s*:\s*([\d.]+)", body, re.M)
        pin["capacitance"] = float(capacitance.group(1)) if capacitance else 0.0
        for group in re.split(r"\btiming\(\)\s*\{", body)[1:]:
            arc = {"type": re.search(r"timing_type\s*:\s*(\w+)", group).group(1)}
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            arc["related"] = related.group(1) if related else None
            arc["early"] = "sdf_cond" in group
            arc["tables"] = {}
            for table, template, data in re.findall(r"(\w+)\((\w+)\)\s*\{\s*values\((.*?)\);", group, re.S):
                arc["tables"][table] = (templates.get(template, []), values(data))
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


def model_arcs(pins, load):
    arcs = {}
    through = 0
    for name, pin in pins.items():
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0,
                 "total_output_net_capacitance": pin["capacitance"] + load}
        for arc in pin["arcs"]:
            kind = {"setup_rising": "setup", "hold_rising": "hold", "max_clock_tree_path": "insertion max",
                    "min_clock_tree_path": "insertion min"}.get(arc["type"])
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


def tolerance(model):
    return max(2.0, 0.01 * abs(model))


def compare(level, corner, arguments, work):
    views = Path(arguments.views)
    mode = arguments.mode
    pins = read_liberty(views / f"{view_name(level, mode)}_{corner}.lib")
    sdc = (views / ("views.sdc" if mode == "func" else f"views_{mode}.sdc")).read_text()
    load = float(re.search(r"^set_load\s+([\d.]+)", sdc, re.M).group(1))
    model, through = model_arcs(pins, load)

    # the constraints the model was written from, without port delays, which the timing session sets to zero
    (work / "model_check.sdc").write_text(
        "".join(line for line in sdc.splitlines(True) if not re.match(r"\s*set_(input|output)_delay\b", line)))
    # every port, so that a path the model lacks shows too; a port without arcs is timed on the first clock
    clock_pins = [name for name, pin in pins.items()
                  if any(arc["type"].endswith("clock_tree_path") for arc in pin["arcs"])]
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
            sys.exit(f"FAIL model-check {level} {mode} {corner}: the timing session stopped, see {log}")
    if not (work / "layout.txt").is_file():
        sys.exit(f"FAIL model-check {level} {mode} {corner}: the timing session stopped, see {log}")
    rows = [line.split() for line in open(work / "layout.txt")]
    if rows[-1:] != [["end"]]:
        sys.exit(f"FAIL model-check {level} {mode} {corner}: the timing session stopped early, see {log}")
    rows.pop()
    layout = layout_arcs(rows)

    results = []
    for key in sorted(set(model) | set(layout)):
        name, kind, edge = key
        model_value = model[key][0] if key in model else None
        layout_value = layout.get(key)
        results.append((level, corner, name, kind, edge, model_value, layout_value))
    return results, through


def worst(rows):
    paired = [row for row in rows if row[5] is not None and row[6] is not None]
    return max(paired, key=lambda row: abs(row[5] - row[6]), default=None), len(paired), len(rows) - len(paired)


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

    over = [row for row in results if row[5] is not None and row[6] is not None
            and abs(row[5] - row[6]) > tolerance(row[5])]
    lines += ["", f".. list-table:: ``{level}`` in ``{mode}``, arcs that differ by more than 2 ps and 1%",
              "   :header-rows: 1", "", "   * - corner", "     - port", "     - arc", "     - model", "     - layout",
              "     - difference"]
    for row in over:
        lines += [f"   * - {row[1]}", f"     - ``{row[2]}`` {row[4]}", f"     - {row[3]}", f"     - {row[5]:.2f} ps",
                  f"     - {row[6]:.2f} ps", f"     - {row[5] - row[6]:+.2f} ps"]
    if not over:
        lines += ["   * - none", "     -", "     -", "     -", "     -", "     -"]
    return "\n".join(lines) + "\n", len(over)


def view_name(level, mode):
    return level if mode == "func" else f"{level}_{mode}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--views", required=True, help="folder of the level's timing views and their constraints")
    parser.add_argument("--mode", choices=sorted(CORNERS), default="func")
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
            sys.exit(f"model-check {arguments.level}: no {manifest}, so --source must say which layout this is")
        text = manifest.read_text()
        commit = re.search(r"^commit (\w{7})", text, re.M).group(1)
        finished = re.search(r"^run \S*/finish\.log (\S+)", text, re.M).group(1)
        arguments.source = f"hand-off at commit {commit}, layout finished {finished}"
    name = view_name(arguments.level, arguments.mode)
    results = []
    unchecked = 0
    for corner in CORNERS[arguments.mode]:
        work = out / name / corner
        work.mkdir(parents=True, exist_ok=True)
        rows, through = compare(arguments.level, corner, arguments, work)
        results += rows
        unchecked += through

    with open(out / f"{name}.csv", "w", newline="") as channel:
        writer = csv.writer(channel, lineterminator="\n")
        writer.writerow(["level", "corner", "port", "arc", "edge", "model_ps", "layout_ps", "difference_ps", "over"])
        for row in results:
            difference = row[5] - row[6] if row[5] is not None and row[6] is not None else None
            over = difference is not None and abs(difference) > tolerance(row[5])
            writer.writerow(list(row[:5]) + [f"{row[5]:.2f}" if row[5] is not None else "",
                                             f"{row[6]:.2f}" if row[6] is not None else "",
                                             f"{difference:.2f}" if difference is not None else "", int(over)])
    text, over = rst(arguments.level, arguments.mode, results, arguments.source)
    if unchecked:
        text += f"\nThe model's {unchecked} combinational arcs, from an input to an output, are not compared.\n"
    (out / f"{name}.rst").write_text(text)
    print(text)
    paired = sum(1 for row in results if row[5] is not None and row[6] is not None)
    print(f"model-check {arguments.level} {arguments.mode}: {paired} arcs paired, {len(results) - paired} on one side only, "
          f"{over} differ by more than 2 ps and 1%, {unchecked} combinational not compared; every arc in {out / name}.csv")


main()
