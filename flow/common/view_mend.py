"""Raises a timing view's port arcs to the timer's figures where the model writer left them optimistic."""
import bisect
import re
import sys

# the load axis is read between its index points, which the tables follow to about half a picosecond
MARGIN_PS = 1.0


def numbers(text):
    return [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', text)]


def templates(text):
    found = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        variables = re.findall(r"variable_\d\s*:\s*(\w+)", body)
        indexes = [numbers(index)[0] for index in re.findall(r'index_\d\("[^"]*"\)', body)]
        found[name] = list(zip(variables, indexes))
    return found


def pin_spans(text):
    cell = text.index("cell (")
    starts = list(re.finditer(r'^    pin\("([^"]+)"\)\s*\{', text[cell:], re.M))
    for number, match in enumerate(starts):
        end = starts[number + 1].start() if number + 1 < len(starts) else len(text) - cell
        yield match.group(1), cell + match.end(), cell + end


def timing_groups(text, start, end):
    body = text[start:end]
    heads = [match.start() for match in re.finditer(r"\btiming\(\)\s*\{", body)]
    for number, head in enumerate(heads):
        tail = heads[number + 1] if number + 1 < len(heads) else len(body)
        group = body[head:tail]
        kind = re.search(r"timing_type\s*:\s*(\w+)", group)
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
        if not kind or not related:
            continue
        kind = kind.group(1)
        if kind == "rising_edge":
            kind = "early" if "sdf_cond" in group else "late"
        elif kind == "setup_rising":
            kind = "setup"
        elif kind == "hold_rising":
            kind = "hold"
        else:
            continue
        yield kind, related.group(1), start + head, start + tail


def interpolate(index, point):
    if len(index) == 1:
        return 0, 0, 0.0
    at = min(max(bisect.bisect_right(index, point) - 1, 0), len(index) - 2)
    return at, at + 1, (point - index[at]) / (index[at + 1] - index[at])


def lookup(axes, data, point):
    reads = [interpolate(index, point.get(variable, 0.0)) for variable, index in axes]
    if len(reads) == 1:
        low, high, share = reads[0]
        return data[0][low] + share * (data[0][high] - data[0][low])
    (low1, high1, share1), (low2, high2, share2) = reads
    near = data[low1][low2] + share2 * (data[low1][high2] - data[low1][low2])
    far = data[high1][low2] + share2 * (data[high1][high2] - data[high1][low2])
    return near + share1 * (far - near)


def ports(path):
    text = open(path).read()
    for name, start, end in pin_spans(text):
        direction = re.search(r"direction\s*:\s*(\w+)", text[start:end]).group(1)
        related = {related for _, related, _, _ in timing_groups(text, start, end)}
        if len(related) > 1:
            print(f"view: {name} has arcs of several clocks and keeps them as written", file=sys.stderr)
        elif related and direction in ("input", "output"):
            print(f"{{{name}}} {direction} {related.pop()}")


def mend(path, timer_path, constraints):
    load = re.search(r"^set_load\s+([\d.]+)", open(constraints).read(), re.M)
    if not load:
        sys.exit(f"{constraints} sets no output load")
    load = float(load.group(1))
    text = open(path).read()
    shapes = templates(text)
    timer = {}
    for line in open(timer_path):
        name, kind, edge, value = line.split()
        timer[(name, kind, edge)] = float(value)
    edits = []
    for name, start, end in pin_spans(text):
        capacitance = re.search(r"^\s*capacitance\s*:\s*([\d.]+)", text[start:end], re.M)
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0,
                 "total_output_net_capacitance": (float(capacitance.group(1)) if capacitance else 0.0) + load}
        for kind, _, group_start, group_end in timing_groups(text, start, end):
            group = text[group_start:group_end]
            for edge in ("rise", "fall"):
                wanted = timer.get((name, kind, edge))
                table = re.search(rf"\b(?:{edge}_constraint|cell_{edge})\((\w+)\)\s*\{{\s*values\((.*?)\);", group, re.S)
                if wanted is None or not table:
                    continue
                model = lookup(shapes[table.group(1)], numbers(table.group(2)), point)
                shift = wanted - model
                # only the earliest clock-to-output is optimistic when it is later than the timer's
                if (kind == "early" and shift > -MARGIN_PS) or (kind != "early" and shift < MARGIN_PS):
                    continue
                raised = re.sub(r"-?[\d.]+", lambda value: f"{float(value.group(0)) + shift:.2f}".rstrip("0").rstrip("."),
                                table.group(2))
                edits.append((group_start + table.start(2), group_start + table.end(2), raised))
                print(f"view: {name} {kind} {edge} {model:.2f} ps in the model, {wanted:.2f} ps in the timer, "
                      f"table moved {shift:+.2f} ps")
    for start, end, raised in sorted(edits, reverse=True):
        text = text[:start] + raised + text[end:]
    open(path, "w").write(text)
    print(f"view: {len(edits)} tables of {path} moved to the timer's figures")


if __name__ == "__main__":
    if sys.argv[1] == "ports":
        ports(sys.argv[2])
    else:
        mend(sys.argv[2], sys.argv[3], sys.argv[4])
