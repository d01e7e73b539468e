#!/usr/bin/env python3
import re
import sys

source, target, top = sys.argv[1:4]
dropped = set(sys.argv[4:])
text = open(source).read()

header = re.search(r"module\s+\\?" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"no module {top} in {source}")
ports = [port.strip() for port in header.group(1).split(",")]
kept = [port for port in ports if port not in dropped]
if len(ports) - len(kept) != len(dropped):
    sys.exit(f"{source}: not every one of {sorted(dropped)} is a port of {top}")
body_start = header.end()
body_end = text.index("endmodule", body_start)
body = text[body_start:body_end]

for port in dropped:
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    if not declaration.search(body):
        sys.exit(f"{source}: no output declaration of {port}")
    wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", re.M)
    if wire.search(body):
        body = declaration.sub("", body)
    else:
        body = declaration.sub(lambda match: match.group(1) + "wire" + match.group(2) + port + ";", body)

text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):body_start] + body + text[body_end:]
open(target, "w").write(text)
