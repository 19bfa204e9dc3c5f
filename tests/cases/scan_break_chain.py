#!/usr/bin/env python3
"""Writes a copy of a stitched netlist with two chain faults for the scan bench.

usage: scan_break_chain.py NETLIST CHAIN_REPORT OUT_NETLIST

The SI of the flop in the middle of chain 2 is left open, and in chain 5 two
neighbouring flops trade places, so that the chain keeps its length but no
longer follows the report. The flops concerned are printed.
"""

import re
import sys

CUT_CHAIN = 2
SWAP_CHAIN = 5


def read_chains(path):
    chains = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) != 3 or line.startswith("#"):
                continue
            name = fields[2].replace("\\[", "[").replace("\\]", "]").replace("\\/", "/")
            chains.setdefault(int(fields[0]), {})[int(fields[1])] = name
    return chains


def statement(text, name):
    # the instance's connection list, from its name to the closing ");"
    match = re.search(r"\s\\?" + re.escape(name) + r"\s+\(", text)
    if match is None:
        sys.exit(f"no instance {name} in the netlist")
    end = text.index(");", match.end())
    return match.end(), end


def pin(text, name, terminal):
    start, end = statement(text, name)
    match = re.search(r"\." + terminal + r"\(([^()]*)\)", text[start:end])
    if match is None:
        sys.exit(f"{name} has no {terminal} connection")
    return match.group(1)


def connect(text, name, terminal, net):
    start, end = statement(text, name)
    replacement = "." + terminal + "(" + net + ")"
    body = re.sub(r"\." + terminal + r"\([^()]*\)", lambda match: replacement, text[start:end], count=1)
    return text[:start] + body + text[end:]


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    with open(sys.argv[1]) as netlist:
        text = netlist.read()
    chains = read_chains(sys.argv[2])

    cut = chains[CUT_CHAIN][len(chains[CUT_CHAIN]) // 2]
    text = connect(text, cut, "SI", "")
    print(f"cut: SI of {cut} (chain {CUT_CHAIN}) left open")

    # previous -> first -> second -> next becomes previous -> second -> first -> next
    position = len(chains[SWAP_CHAIN]) // 3
    first = chains[SWAP_CHAIN][position]
    second = chains[SWAP_CHAIN][position + 1]
    following = chains[SWAP_CHAIN][position + 2]
    previous_net = pin(text, first, "SI")
    first_out = pin(text, first, "QN")
    second_out = pin(text, second, "QN")
    text = connect(text, second, "SI", previous_net)
    text = connect(text, first, "SI", second_out)
    text = connect(text, following, "SI", first_out)
    print(f"swap: {first} and {second} (chain {SWAP_CHAIN}, positions {position} and {position + 1})")

    with open(sys.argv[3], "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
