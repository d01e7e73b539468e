import re
import sys

source, target, action, pin = sys.argv[1:5]
text = open(source).read()
match = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.M | re.S)
if match is None:
    sys.exit(f"{source} has no pin {pin}")
block = match.group(0)
height = float(re.search(r"^\s*SIZE\s+\S+\s+BY\s+(\S+)\s*;", text, re.M).group(1))


def mirror(rect):
    x1, y1, x2, y2 = (float(value) for value in rect.group(1).split())
    return f"RECT  {x1:g} {height - y2:g} {x2:g} {height - y1:g} ;"


# the pin is mirrored to the opposite edge, put on another layer or left out, or an M7 polygon over the
# outline is added to the obstructions beside it
if action == "polygon":
    width = float(re.search(r"^\s*SIZE\s+(\S+)\s+BY", text, re.M).group(1))
    obstruction = f"    LAYER M7 ;\n     POLYGON 0 0 {width:g} 0 {width:g} {height:g} 0 {height:g} ;\n"
    text = re.sub(r"^(  OBS\n)", lambda found: found.group(1) + obstruction, text, count=1, flags=re.M)
    match = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.M | re.S)
    block = match.group(0)
elif action == "move":
    block = re.sub(r"RECT\s+([-\d.\s]+?)\s*;", mirror, block)
elif action == "layer":
    block = re.sub(r"LAYER \S+ ;", f"LAYER {sys.argv[5]} ;", block)
elif action == "drop":
    block = ""
else:
    sys.exit(f"unknown edit {action}")
open(target, "w").write(text[:match.start()] + block + text[match.end():])
