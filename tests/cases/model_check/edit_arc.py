import re
import sys

source, target, pin, kind, change = sys.argv[1:6]
text = open(source).read()

groups = {"setup": ("setup_rising", False), "hold": ("hold_rising", False),
          "clock-to-output-max": ("rising_edge", False), "clock-to-output-min": ("rising_edge", True),
          "insertion-max": ("max_clock_tree_path", False), "insertion-min": ("min_clock_tree_path", False)}
if kind not in groups:
    sys.exit(f"unknown arc {kind}")
timing_type, early = groups[kind]

opening = f'\n    pin("{pin}") {{'
start = text.find(opening)
if start < 0:
    sys.exit(f"{source} has no pin {pin}")
following = re.compile(r"^    pin\(|^  \}", re.M).search(text, start + len(opening))
end = following.start() if following else len(text)
block = text[start:end]

# each timing group of the pin runs up to the next one or to the end of the pin
edges = [match.start() for match in re.finditer(r"^      timing\(\) \{", block, re.M)] + [len(block)]
chosen = [(low, high) for low, high in zip(edges, edges[1:])
          if re.search(rf"timing_type\s*:\s*{timing_type}\s*;", block[low:high])
          and ("sdf_cond" in block[low:high]) == early]
if len(chosen) != 1:
    sys.exit(f"{pin} has {len(chosen)} {kind} arcs, not one")
low, high = chosen[0]
group = block[low:high]


def shifted(match):
    numbers = match.group(2).split(",")
    if change == "cut":
        return match.group(1) + ",".join(numbers[:-1]) + '"'
    return match.group(1) + ",".join(f"{float(number) + float(change):g}" for number in numbers) + '"'


# The delay or constraint tables move by the change and their transitions stay. A cut drops the last
# entry of every row, which leaves a table shorter than its template.
if change == "drop":
    group = ""
else:
    parts = re.split(r"(\w+\(\w+\)\s*\{[^}]*\})", group)
    for number, part in enumerate(parts):
        if re.match(r"(cell_|rise_constraint|fall_constraint)", part):
            parts[number] = re.sub(r'(")([-\d.,e]+)"', shifted, part)
    group = "".join(parts)
open(target, "w").write(text[:start] + block[:low] + group + block[high:] + text[end:])
