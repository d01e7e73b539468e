import re
import sys
from collections import defaultdict


def macro_parts(text):
    start = re.search(r"^  OBS\b", text, re.M)
    end = re.search(r"^  END\n", text[start.end():], re.M)
    return text[:start.start()], text[start.end():start.end() + end.start()], text[start.end() + end.end():]


def layer_rects(body):
    rects = defaultdict(list)
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            rects[layer].append(tuple(float(value) for value in words[1:5]))
    return rects


def pin_rects(head):
    rects = defaultdict(list)
    layer = None
    for line in head.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer:
            rects[layer].append(tuple(float(value) for value in words[1:5]))
    return rects


def join_runs(rects, along):
    # boxes of one track span that touch or overlap along the track become one
    across = (0, 2) if along == 1 else (1, 3)
    groups = defaultdict(list)
    for rect in rects:
        groups[(rect[across[0]], rect[across[1]])].append(rect)
    joined = []
    for group in groups.values():
        group.sort(key=lambda rect: rect[along])
        current = list(group[0])
        for rect in group[1:]:
            if rect[along] <= current[along + 2]:
                current[along + 2] = max(current[along + 2], rect[along + 2])
            else:
                joined.append(tuple(current))
                current = list(rect)
        joined.append(tuple(current))
    return joined


def inside(rect, other):
    return other[0] <= rect[0] and other[1] <= rect[1] and rect[2] <= other[2] and rect[3] <= other[3]


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def main():
    closed_lef, drawn_lef, layers, out = sys.argv[1:5]
    layers = layers.split()
    head, closed_obs, tail = macro_parts(open(closed_lef).read())
    _, drawn_obs, _ = macro_parts(open(drawn_lef).read())
    closed = layer_rects(closed_obs)
    drawn = layer_rects(drawn_obs)
    pins = pin_rects(head)

    lines = ["  OBS"]
    for layer, rects in closed.items():
        if layer in layers:
            continue
        lines.append(f"    LAYER {layer} ;")
        lines += [f"     RECT  {' '.join(number(value) for value in rect)} ;" for rect in rects]
    for layer in layers:
        rects = [rect for rect in drawn.get(layer, []) if not any(inside(rect, pin) for pin in pins.get(layer, []))]
        rects = join_runs(join_runs(rects, 1), 0)
        if rects:
            lines.append(f"    LAYER {layer} ;")
            lines += [f"     RECT  {' '.join(number(value) for value in rect)} ;" for rect in sorted(rects)]
        print(f"abstract: {layer} {len(rects)} obstructions as drawn")
    lines.append("  END")
    with open(out, "w") as channel:
        channel.write(head + "\n".join(lines) + "\n" + tail)


main()
