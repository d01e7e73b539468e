import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

UNIT = 1000


def microns(value):
    return round(float(value) * UNIT)


def um(value):
    return f"{value / UNIT:.3f}"


def settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def routing_layers(tech_lef):
    layers = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*$(.*?)^END \1\s*$", open(tech_lef).read(), re.M | re.S):
        if not re.search(r"^\s*TYPE\s+ROUTING\b", body, re.M):
            continue
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
        layers[name] = {"index": len(layers), "width": microns(width.group(1)) if width else None,
                        "spacing": microns(spacing.group(1)) if spacing else None}
    return layers


def read_lef(path):
    macro = {"pins": {}, "obstructions": defaultdict(list), "unread": []}
    pin = None
    in_obs = False
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE" and pin is None and not in_obs:
            macro["size"] = (microns(words[1]), microns(words[3]))
        elif words[0] == "PIN":
            pin = {"use": "SIGNAL", "direction": None, "shapes": []}
            macro["pins"][words[1]] = pin
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif words[0] == "END" and pin is not None and len(words) == 2 and words[1] != "PORT":
            pin = None
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            values = [microns(value) for value in words[-4:]]
            box = (min(values[0], values[2]), min(values[1], values[3]),
                   max(values[0], values[2]), max(values[1], values[3]))
            if in_obs:
                macro["obstructions"][layer].append(box)
            elif pin is not None:
                pin["shapes"].append((layer, box))
        elif words[0] in ("POLYGON", "PATH", "VIA") and (in_obs or pin is not None):
            macro["unread"].append(f"{words[0]} on {layer} in {'the obstructions' if in_obs else 'a pin'}")
    return macro


# pin orientation as the DEF applies it to a port's shapes
ORIENT = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FW": lambda x, y: (y, x), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (-y, -x),
}


def def_statements(path, section):
    text = []
    inside = False
    for line in open(path):
        if line.startswith(f"END {section}"):
            break
        if inside:
            text.append(line)
        elif line.startswith(f"{section} "):
            inside = True
    return " ".join(text).replace("(", " ( ").replace(")", " ) ").split(";")


def read_def(path):
    design = {"pins": {}, "supplies": {}, "unread": []}
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS") and int(line.split()[3]) != UNIT:
            raise SystemExit(f"{path}: DEF units other than {UNIT} per micron")
        if line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        if line.startswith("PINS "):
            break

    for statement in def_statements(path, "PINS"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pin = {"use": "SIGNAL", "shapes": [], "net": words[1]}
        design["pins"][words[1]] = pin
        shapes = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "PORT":
                shapes = []
            elif word == "LAYER":
                numbers = [int(value) for value in words[index + 2:index + 10]
                           if re.fullmatch(r"-?\d+", value)][:4]
                shapes.append((words[index + 1], numbers))
            elif word in ("POLYGON", "VIA"):
                design["unread"].append(f"{word} in pin {words[1]}")
            elif word in ("FIXED", "PLACED", "COVER"):
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                for layer, numbers in shapes:
                    corners = [ORIENT[orient](numbers[0], numbers[1]), ORIENT[orient](numbers[2], numbers[3])]
                    xs = [x + corner[0] for corner in corners]
                    ys = [y + corner[1] for corner in corners]
                    pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
            index += 1

    for statement in def_statements(path, "SPECIALNETS"):
        match = re.match(r"\s*-\s+(\S+).*?\+\s+USE\s+(POWER|GROUND)", statement, re.S)
        if match:
            design["supplies"][match.group(1)] = match.group(2)
    return design


def sides(shapes, width, height):
    found = set()
    for _, (x1, y1, x2, y2) in shapes:
        if x1 <= 0:
            found.add("west")
        if x2 >= width:
            found.add("east")
        if y1 <= 0:
            found.add("south")
        if y2 >= height:
            found.add("north")
    return found or {"inside"}


def covered(box, boxes):
    # a box lies inside the union of boxes when nothing of it is left once each of them is cut away
    pieces = [box]
    for other in boxes:
        remaining = []
        for x1, y1, x2, y2 in pieces:
            ox1, oy1, ox2, oy2 = other
            if ox1 >= x2 or ox2 <= x1 or oy1 >= y2 or oy2 <= y1:
                remaining.append((x1, y1, x2, y2))
                continue
            if x1 < ox1:
                remaining.append((x1, y1, ox1, y2))
            if ox2 < x2:
                remaining.append((ox2, y1, x2, y2))
            if y1 < oy1:
                remaining.append((max(x1, ox1), y1, min(x2, ox2), oy1))
            if oy2 < y2:
                remaining.append((max(x1, ox1), oy2, min(x2, ox2), y2))
        pieces = remaining
        if not pieces:
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--reserved", required=True, help="settings file that gives the reserved M7 tracks")
    arguments = parser.parse_args()

    level = settings(Path(__file__).resolve().parent.parent / "flow" / arguments.level / "settings.tcl")
    reserved = settings(arguments.reserved)
    layers = routing_layers(arguments.tech)
    macro = read_lef(arguments.lef)
    design = read_def(arguments.def_file)
    label = f"check-abstract {arguments.level}"
    failures = defaultdict(list)

    # shapes that neither reader takes fail rather than go unjudged
    unread = [f"abstract: {what}" for what in macro["unread"]] + [f"layout: {what}" for what in design["unread"]]
    if unread:
        failures["unread"] = unread

    # outline
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    if die[:2] != (0, 0) or macro.get("size") != (width, height):
        failures["outline"].append(f"LEF size {macro.get('size')} against DEF die {die}")

    # shapes of the abstract by layer, pins included
    shapes = defaultdict(list)
    for layer, boxes in macro["obstructions"].items():
        shapes[layer] += [("obstruction", box) for box in boxes]
    for name, pin in macro["pins"].items():
        for layer, box in pin["shapes"]:
            shapes[layer].append((f"pin {name}", box))

    # reserved M7 tracks in a level that routes M7 itself; a shape must stay a spacing away from a
    # minimum-width wire on the track
    top_index = layers[level["top_routing_layer"]]["index"]
    power_above = layers[level["supply_pin_layer"]]["index"] > top_index
    m7 = layers["M7"]
    keep = m7["width"] // 2 + m7["spacing"]
    offset = microns(reserved["m7_reserved_offset"])
    pitch = microns(reserved["m7_reserved_pitch"])
    tracks = len(range(offset, width, pitch))
    closed = set()
    for what, (x1, y1, x2, y2) in shapes["M7"] if power_above else []:
        first = max(0, (x1 - keep - offset) // pitch + 1)
        last = min(tracks - 1, -((offset - x2 - keep) // pitch) - 1)
        covered_tracks = range(first, last + 1)
        if covered_tracks:
            closed.update(covered_tracks)
            failures["reserved-tracks"].append(f"{what} at x {um(x1)} to {um(x2)}, y {um(y1)} to {um(y2)} "
                                               f"covers {len(covered_tracks)} from {um(offset + first * pitch)}")
    if closed:
        failures["reserved-tracks"].insert(0, f"{len(closed)} of {tracks} reserved tracks obstructed")

    # layers above the level's own: free in a partition, never closed over the outline in the block
    for layer, entries in shapes.items():
        if layer not in layers or layers[layer]["index"] <= top_index:
            continue
        for what, box in entries:
            area = (box[2] - box[0]) * (box[3] - box[1])
            if not power_above:
                failures["free-layers"].append(f"{what} on {layer}, above {level['top_routing_layer']}")
            elif area >= 0.9 * width * height:
                failures["free-layers"].append(f"{what} closes {layer} over the outline")

    # signal pins: present both ways, same side, layer and shapes
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        abstract = macro["pins"].get(name)
        if abstract is None:
            failures["pins"].append(f"{name} missing from the abstract")
            continue
        drawn_layers = sorted({layer for layer, _ in pin["shapes"]})
        abstract_layers = sorted({layer for layer, _ in abstract["shapes"]})
        drawn_sides = sorted(sides(pin["shapes"], width, height))
        abstract_sides = sorted(sides(abstract["shapes"], width, height))
        if drawn_sides != abstract_sides:
            failures["pin-sides"].append(
                f"{name} on {'/'.join(abstract_sides)}, the layout has {'/'.join(drawn_sides)}")
        if drawn_layers != abstract_layers:
            failures["pin-layers"].append(
                f"{name} on {'/'.join(abstract_layers)}, the layout has {'/'.join(drawn_layers)}")
        same_place = drawn_sides == abstract_sides and drawn_layers == abstract_layers
        if same_place and sorted(pin["shapes"]) != sorted(abstract["shapes"]):
            failures["pin-shapes"].append(f"{name} drawn elsewhere on its side")
    for name, pin in macro["pins"].items():
        if pin["use"] not in ("POWER", "GROUND") and name not in design["pins"]:
            failures["pins"].append(f"{name} in the abstract, not in the layout")

    # supply pins: one for each supply net, every drawn shape in it, on the level's supply pin layer
    if not design["supplies"]:
        failures["supply-pins"].append("the layout has no supply net")
    for net, use in sorted(design["supplies"].items()):
        abstract = macro["pins"].get(net)
        if abstract is None or abstract["use"] != use:
            failures["supply-pins"].append(f"{net} ({use.lower()}) has no supply pin in the abstract")
            continue
        by_layer = defaultdict(list)
        for layer, box in abstract["shapes"]:
            by_layer[layer].append(box)
        if level["supply_pin_layer"] not in by_layer:
            failures["supply-pins"].append(f"{net} has no shape on {level['supply_pin_layer']}")
        drawn = design["pins"].get(net, {"shapes": []})["shapes"]
        if not drawn:
            failures["supply-pins"].append(f"{net} has no pin in the layout")
        missing = [box for layer, box in drawn if not covered(box, by_layer[layer])]
        if missing:
            failures["supply-pins"].append(
                f"{net}: {len(missing)} of {len(drawn)} drawn pin shapes not in the abstract")

    signal_pins = sum(1 for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    if not signal_pins:
        failures["pins"].append("the layout has no signal pin")
    summary = f"{arguments.lef}: {signal_pins} signal pins, supplies {' '.join(sorted(design['supplies']))}, "
    if power_above:
        summary += f"{len(shapes['M7'])} M7 shapes against {tracks} reserved tracks"
    else:
        summary += f"nothing above {level['top_routing_layer']}"
    if failures:
        for item, found in failures.items():
            more = f" and {len(found) - 5} more" if len(found) > 5 else ""
            print(f"FAIL {label} {item}: {'; '.join(found[:5])}{more}")
        print(f"checked {summary}")
        sys.exit(1)
    if power_above:
        summary += f", each track clear by {um(keep)} um"
    print(f"PASS {label} {summary}")


main()
