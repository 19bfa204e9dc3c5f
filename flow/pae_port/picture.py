import os
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from drawing import Picture, colour, flylines, hierarchy, physical, title, wire_segments

# units by the first name of the instance path
UNITS = [
    ("g_core[0].u_core", "#1f4e9c"),
    ("g_core[1].u_core", "#5fa8e8"),
    ("g_core[2].u_core", "#a6cee3"),
    ("u_assembler", "#8e5bbf"),
    ("u_dispatch", "#d62728"),
    ("u_txi_parser", "#2a9a3a"),
    ("u_rxi_parser", "#9ad98a"),
    ("u_txo_emit", "#f07f0e"),
    ("u_rxo_emit", "#ffc27a"),
    ("u_msg_buffer", "#8c564b"),
    ("u_sa_check", "#e377c2"),
    ("u_cfg", "#17becf"),
    ("u_mbist", "#b8b820"),
]

# cells that the flow added at the partition's own level, by name
ADDED = [
    ("clock tree buffers and dummy loads", ("clkbuf_", "clkload", "delaybuf_"), "#303030"),
    ("hold buffers", ("hold",), "#c8c8c8"),
    ("port and repair buffers", ("input", "output", "place", "wire", "load_slew", "scan_"), "#909090"),
    ("other cells of pae_port itself", ("",), "#e0d0a0"),
]

UNGATED = "#202020"
SRAM_TAP = "#e000e0"
GATE = "#ffe119"
FAINT = "#dcdcdc"
OTHER = "#00a0a0"
PIN = "#c00000"

kind = os.environ.get("PICTURE_KIND", "cells")
if kind not in ("cells", "clock"):
    raise SystemExit(f"picture: PICTURE_KIND is '{kind}', neither cells nor clock")

tech = Tech()
design = Design(tech)
design.readDb(os.environ["PICTURE_ODB"])
block = design.getBlock()
picture = Picture(block, 1000)
colours = dict(UNITS)


def group_of(inst):
    path = hierarchy(inst.getName())
    if len(path) > 1:
        return path[0] if path[0] in colours else None
    for label, prefixes, ink in ADDED:
        if inst.getName().startswith(prefixes):
            return label
    return None


die = block.getDieArea()
picture.outline(die, colour("#404040"), 1.5, colour("#f7f7f7"))
srams = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
if not srams:
    raise SystemExit("picture: no SRAM macro in the database")

# placement, by unit or faint
colours |= {label: ink for label, prefixes, ink in ADDED}
counts = dict.fromkeys(colours, 0)
for inst in block.getInsts():
    if inst.getMaster().isBlock() or physical(inst):
        continue
    group = group_of(inst)
    if group is None:
        raise SystemExit(f"picture: {inst.getName()} belongs to no unit")
    counts[group] += 1
    picture.fill(inst.getBBox(), colour(colours[group] if kind == "cells" else FAINT), 1.0)

# SRAMs, outlined and named by their instance in the wrapper
for inst in srams:
    box = inst.getBBox()
    picture.outline(box, colour("#000000" if kind == "cells" else "#707070"), 2.0, colour("#ffffff"))
    name = hierarchy(inst.getName())[-2]
    tall = box.getDY() > box.getDX()
    picture.label((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2, name, 15, "#000000", vertical=tall, halo=False)
    picture.label((box.xMin() + box.xMax()) / 2 + (12 if tall else 0) / picture.scale,
                  (box.yMin() + box.yMax()) / 2 - (0 if tall else 12) / picture.scale,
                  inst.getMaster().getName(), 11, "#505050", vertical=tall, halo=False)

if kind == "cells":
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for box in pin.getBoxes():
                picture.fill(box, colour(PIN), 2.5)
    for name, ink in UNITS:
        if counts[name]:
            picture.key("fill", f"{name}: {counts[name]:,} cells", colour(ink))
    for label, prefixes, ink in ADDED:
        if counts[label]:
            picture.key("fill", f"{label}: {counts[label]:,} cells", colour(ink))
    picture.key("frame", f"SRAM macros: {len(srams)}", colour("#ffffff"), colour("#000000"), 2.0)
    picture.key("marker", "pins", colour(PIN), colour(PIN), 5)
    picture.save(os.environ["PICTURE_PNG"], title(block, "placement by unit"))
    sys.exit(0)

# Clock nets are sorted by walking down from the clock port. A gate's output
# takes the unit of the gate, and the SRAMs' own buffers start a class of
# their own, as they are tapped ahead of the registers.
port = block.findBTerm("core_clk")
if port is None or port.getNet() is None:
    raise SystemExit("picture: no core_clk port")
classes = {port.getNet().getName(): "ungated"}
pending = [port.getNet()]
buffers, gates, loads = [], [], []
while pending:
    net = pending.pop()
    for term in net.getITerms():
        if term.isOutputSignal():
            continue
        inst = term.getInst()
        master = inst.getMaster().getName()
        if inst.getName().startswith("clkload"):
            loads.append(inst)
            continue
        outputs = [item for item in inst.getITerms() if item.isOutputSignal() and item.getNet() is not None]
        if master.startswith("ICG"):
            group = hierarchy(inst.getName())[0]
            gates.append((inst, group))
        elif master.startswith(("BUF", "INV")) and outputs and outputs[0].getNet().getSigType() == "CLOCK":
            group = "sram" if inst.getName().startswith("clkbuf_sram_") else classes[net.getName()]
            buffers.append((inst, group))
        else:
            continue
        for item in outputs:
            if item.getNet().getName() not in classes:
                classes[item.getNet().getName()] = group
                pending.append(item.getNet())
if not gates:
    raise SystemExit("picture: no clock gate below core_clk")
for net in block.getNets():
    if net.getSigType() == "CLOCK" and net.getName() not in classes:
        classes[net.getName()] = "other"

clock_colours = {"ungated": UNGATED, "sram": SRAM_TAP, "other": OTHER} | dict(UNITS)
unrouted = 0
wire_counts = dict.fromkeys(clock_colours, 0)
order = ["ungated", "other"] + [name for name, ink in UNITS] + ["sram"]
for name, group in sorted(classes.items(), key=lambda item: order.index(item[1])):
    net = block.findNet(name)
    ink = colour(clock_colours[group])
    wire_counts[group] += 1
    segments = wire_segments(net)
    if segments:
        for box in segments:
            picture.fill(box, ink, 2.0)
    else:
        unrouted += 1
        for start, end in flylines(net):
            picture.line([start, end], ink, 1.0)

for inst in loads:
    picture.fill(inst.getBBox(), colour("#909090"), 2.5)
for inst, group in buffers:
    picture.outline(inst.getBBox(), colour("#000000"), 0.8, colour(clock_colours[group]), 4.5)
for inst, group in gates:
    picture.outline(inst.getBBox(), colour("#000000"), 1.5, colour(GATE), 9)
for pin in port.getBPins():
    for box in pin.getBoxes():
        picture.outline(box, colour("#000000"), 1.0, colour(PIN), 8)

picture.key("line", f"core_clk tree to the registers: {wire_counts['ungated']} nets", colour(UNGATED), width=2.0)
picture.key("line", f"early SRAM clock taps: {wire_counts['sram']} nets", colour(SRAM_TAP), width=2.0)
for name, ink in UNITS:
    if wire_counts[name]:
        picture.key("line", f"gated clock of {name}: {wire_counts[name]} nets", colour(ink), width=2.0)
if wire_counts["other"]:
    picture.key("line", f"clock nets not below core_clk: {wire_counts['other']}", colour(OTHER), width=2.0)
picture.key("marker", f"clock buffers, in the colour of their net: {len(buffers)}", colour(UNGATED), colour("#000000"), 7)
picture.key("marker", f"clock gates (ICG): {len(gates)}", colour(GATE), colour("#000000"), 11)
picture.key("marker", f"clock tree dummy loads: {len(loads)}", colour("#909090"), colour("#909090"), 4)
picture.key("marker", "core_clk pin", colour(PIN), colour("#000000"), 9)
picture.key("fill", "other cells", colour(FAINT))
picture.key("frame", f"SRAM macros: {len(srams)}", colour("#ffffff"), colour("#707070"), 2.0)
if unrouted:
    picture.key("line", f"unrouted clock nets as flylines: {unrouted}", colour(UNGATED), width=1.0)
picture.save(os.environ["PICTURE_PNG"], title(block, "clock tree"))
