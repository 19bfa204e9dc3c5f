#!/usr/bin/env python3
"""Copy of a routed netlist that Verilator can read.

usage: sim_netlist.py NETLIST OUT_NETLIST

A net that shares its name with an instance of the same module is illegal in
Verilog. The flow renames such nets in the final database, but the netlist
written before the rename keeps them, so the copy renames each one to
NAME_net, as the flow does, and prints it.
"""

import re
import sys

INSTANCE = re.compile(r"^(\s*[A-Za-z_][A-Za-z0-9_$]*\s+)(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)(\s*\(.*)$", re.S)
TOKEN = re.compile(r"\\\S+\s|(?<!\.)[A-Za-z_][A-Za-z0-9_$]*")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}


def bare(token):
    return token.strip().lstrip("\\")


def renamed_tokens(text, names):
    return TOKEN.sub(lambda match: rename(match.group(0), names), text)


def rename(token, names):
    name = bare(token)
    if name not in names:
        return token
    if token.startswith("\\"):
        return "\\" + name + "_net "
    return name + "_net"


def split_modules(lines):
    modules = []
    current = []
    for line in lines:
        current.append(line)
        if line.startswith("endmodule"):
            modules.append(current)
            current = []
    if current:
        modules.append(current)
    return modules


def instance_header(line):
    match = INSTANCE.match(line)
    if match is None or match.group(1).split()[0] in KEYWORDS:
        return None
    return match


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    with open(sys.argv[1]) as netlist:
        lines = netlist.readlines()

    total = 0
    with open(sys.argv[2], "w") as out:
        for module in split_modules(lines):
            instances = set()
            nets = set()
            for line in module:
                header = instance_header(line)
                if header:
                    instances.add(bare(header.group(2)))
                else:
                    fields = [field for field in line.replace(";", " ").split() if not field.startswith("[")]
                    if len(fields) == 2 and fields[0] == "wire":
                        nets.add(bare(fields[1]))
            clashes = instances & nets
            name = module[0].split()[1].split("(")[0] if module[0].startswith("module ") else "?"
            for net in sorted(clashes):
                print(f"bist: {name}: net {net} renamed {net}_net, apart from the instance of that name")
            total += len(clashes)
            for line in module:
                if clashes:
                    header = instance_header(line)
                    if header:
                        line = header.group(1) + header.group(2) + renamed_tokens(header.group(3), clashes)
                    elif not line.startswith("module "):
                        line = renamed_tokens(line, clashes)
                out.write(line)
    print(f"bist: {sys.argv[1]}: {total} nets renamed")


if __name__ == "__main__":
    main()
