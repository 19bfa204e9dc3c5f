#!/usr/bin/env python3
"""Writes a copy of the routed netlists with one SRAM output bit tied low.

usage: bist_tie_sram_bit.py TOP_NETLIST PORT_NETLIST OUT_DIR

Bit 22 of the association table's read data in u_port6 is cut from the SRAM
and driven low. The partition copy is named pae_port_fault and only u_port6
instantiates it, so March C- must fail that SRAM in port 6 alone (status word
8 reads 0x11 there). Bit 22 of an association word has no function, so the
bench's traffic is unchanged. Writes OUT_DIR/pae_top.v and
OUT_DIR/pae_port_fault.v.
"""

import os
import re
import sys

PORT = "u_port6"
SRAM = "u_sa_check/u_sa_table/u_ram"
BIT = 22
WIDTH = 64


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    top_path, port_path, out_dir = sys.argv[1:]
    os.makedirs(out_dir, exist_ok=True)

    with open(port_path) as netlist:
        text = netlist.read()
    text, count = re.subn(r"^module pae_port \(", "module pae_port_fault (", text, flags=re.M)
    if count != 1:
        sys.exit(f"no module pae_port in {port_path}")

    # the SRAM's rd_out list, most significant bit first
    header = re.search(r"^\s*fakeram7_128x64 \\" + re.escape(SRAM) + r"\s+\(", text, re.M)
    if header is None:
        sys.exit(f"no SRAM {SRAM} in {port_path}")
    end = text.index(");", header.end())
    pins = re.search(r"\.rd_out\(\{([^}]*)\}\)", text[header.end():end])
    if pins is None:
        sys.exit(f"{SRAM} has no rd_out list")
    # an escaped name ends at its space, which must stay
    nets = pins.group(1).split(",")
    if len(nets) != WIDTH:
        sys.exit(f"{SRAM} rd_out has {len(nets)} bits, expected {WIDTH}")
    net = nets[WIDTH - 1 - BIT].strip()
    if len(re.findall(re.escape(net) + r"(?=[\s,)])", text)) < 3:
        sys.exit(f"rd_out[{BIT}] of {SRAM} drives no load ({net})")

    nets[WIDTH - 1 - BIT] = nets[WIDTH - 1 - BIT].replace(net, "bist_fault_open")
    start = header.end() + pins.start(1)
    text = text[:start] + ",".join(nets) + text[header.end() + pins.end(1):]
    declaration = re.search(r"^\s*wire " + re.escape(net) + r"\s*;\n", text, re.M)
    if declaration is None:
        sys.exit(f"no declaration of {net}")
    text = text[:declaration.end()] + " wire bist_fault_open;\n" + text[declaration.end():]
    tail = text.rindex("endmodule")
    text = text[:tail] + " assign " + net + " = 1'b0;\n" + text[tail:]

    with open(os.path.join(out_dir, "pae_port_fault.v"), "w") as out:
        out.write(text)

    with open(top_path) as netlist:
        top = netlist.read()
    top, count = re.subn(r"^(\s*)pae_port " + PORT + r" \(", r"\1pae_port_fault " + PORT + " (", top, flags=re.M)
    if count != 1:
        sys.exit(f"no instance {PORT} of pae_port in {top_path}")
    with open(os.path.join(out_dir, "pae_top.v"), "w") as out:
        out.write(top)

    print(f"tied: rd_out[{BIT}] of {PORT}/{SRAM} (net {net}) driven low")


if __name__ == "__main__":
    main()
