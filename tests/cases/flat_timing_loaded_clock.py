#!/usr/bin/env python3
# The top's parasitics with 1 pF more on the core_clk port net, as if the
# trunk's first wire took a long detour. Every register's clock then arrives
# late, and the flat timing script must report the insertion delay missed.
import re
import sys

ADDED_PF = 1.0

source, target = sys.argv[1:3]
lines = open(source).read().split("\n")

scale = None
names = {}
for line in lines:
    match = re.match(r"\*C_UNIT\s+([\d.eE+-]+)\s+(PF|FF)", line)
    if match:
        scale = float(match.group(1)) * (1.0 if match.group(2) == "PF" else 1e-3)
    match = re.match(r"(\*\d+)\s+(\S+)$", line)
    if match:
        names[match.group(1)] = match.group(2)
    if line.startswith("*D_NET"):
        break
if scale is None:
    sys.exit(f"{source} has no *C_UNIT")

# the net that the core_clk port drives, whatever its own name
start = port = None
for index, line in enumerate(lines):
    if line.startswith("*D_NET "):
        net_line = index
    elif line.startswith("*P ") and names.get(line.split()[1], line.split()[1]) == "core_clk":
        start, port = net_line, line.split()[1]
        break
if start is None:
    sys.exit(f"{source} has no net on the core_clk port")
net, total = lines[start].split()[1:3]
cap = next(i for i in range(start, len(lines)) if lines[i] == "*CAP")
count = next(i for i in range(cap + 1, len(lines)) if lines[i].startswith("*")) - cap - 1
added = ADDED_PF / scale
lines[start] = f"*D_NET {net} {float(total) + added:g}"
lines.insert(cap + 1 + count, f"{count + 1} {port} {added:g}")
open(target, "w").write("\n".join(lines))
print(f"{target}: core_clk carries {ADDED_PF:g} pF more")
