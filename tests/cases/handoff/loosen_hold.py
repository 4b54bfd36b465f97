#!/usr/bin/env python3
import re
import sys

source, target, pin, loosen = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])

# Lower the hold arcs of one pin only.
lines = open(source).read().split("\n")
inside_pin = False
inside_hold = False
changed = 0
for index, line in enumerate(lines):
    match = re.match(r'\s*pin\("(.+)"\)', line)
    if match:
        inside_pin = match.group(1) == pin
    if re.match(r"\s*timing\(\)", line):
        inside_hold = False
    if inside_pin and re.search(r"timing_type : hold_", line):
        inside_hold = True
    value = re.search(r'values\("([-0-9.]+)"\)', line)
    if inside_pin and inside_hold and value:
        lines[index] = line.replace(value.group(1), f"{float(value.group(1)) - loosen:.5f}")
        changed += 1

if changed == 0:
    sys.exit(f"no hold arc of {pin} in {source}")
open(target, "w").write("\n".join(lines))
