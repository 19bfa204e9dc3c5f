import os
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from drawing import Picture, colour, flylines, hierarchy, physical, title, wire_segments

# top-level units by instance path, first match wins
UNITS = [
    ("key derivation (u_distribute/u_keygen)", ["u_distribute/u_keygen"], "#4e79a7"),
    ("key distribution (u_distribute)", ["u_distribute"], "#f28e2b"),
    ("register block (u_ahb_regs)", ["u_ahb_regs"], "#59a14f"),
    ("clock crossing (u_handshake)", ["u_handshake"], "#b07aa1"),
    ("key switch scheduler (u_scheduler)", ["u_scheduler"], "#9c755f"),
    ("reset synchronizers (u_core_reset, u_fabric_reset)", ["u_core_reset", "u_fabric_reset"], "#76b7b2"),
]

# cells that the flow added at the top level, by name
ADDED = [
    ("port buffers", ("input", "output", "port_end", "eco_port_end", "scan_"), "#bab0ac"),
    ("partition feeds and fanout trees", ("partition_feed", "fanout_tree"), "#edc948"),
    ("hold buffers", ("hold",), "#d0d0d0"),
    ("other repair buffers", ("",), "#8f8f8f"),
]
CLOCK_CELLS = ("clkbuf_", "clkload", "clock_delay_")

TRUNK = "#d62728"
TAP = "#e000e0"
TREE = "#505050"
DISTRIBUTION = "#111111"
RESET = "#00c5dd"

tech = Tech()
design = Design(tech)
design.readDb(os.environ["PICTURE_ODB"])
block = design.getBlock()

# PICTURE_WINDOW, "x0 y0 x1 y1" in um, draws a part of the die at 4 pixels a micron
window = [float(value) for value in os.environ.get("PICTURE_WINDOW", "").split()]
if window and len(window) != 4:
    raise SystemExit(f"picture: PICTURE_WINDOW needs four numbers, not '{os.environ['PICTURE_WINDOW']}'")
picture = Picture(block, round(4 * (window[2] - window[0])) if window else 2000, window)


def unit_of(path):
    for name, prefixes, ink in UNITS:
        if any(path[:len(prefix.split("/"))] == prefix.split("/") for prefix in prefixes):
            return name
    return None


def added_of(name):
    for label, prefixes, ink in ADDED:
        if name.startswith(prefixes):
            return label
    return None


# die, keep-outs and partitions
die = block.getDieArea()
picture.outline(die, colour("#404040"), 1.5, colour("#f7f7f7"))
for blockage in block.getBlockages():
    picture.fill(blockage.getBBox(), colour("#fbe3c8"))
partitions = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
if not partitions:
    raise SystemExit("picture: no partition in the database")
for inst in partitions:
    picture.outline(inst.getBBox(), colour("#1f3b5a"), 2.0, colour("#e9eff6"))

# standard cells by unit
colours = {name: ink for name, prefixes, ink in UNITS} | {label: ink for label, prefixes, ink in ADDED}
counts = dict.fromkeys(colours, 0)
clock_insts = []
distribution = []
reset = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or physical(inst):
        continue
    name = inst.getName()
    path = hierarchy(name)
    if len(path) == 1 and name.startswith(("clock_trunk_", "clock_tap_", "clock_gate_tap") + CLOCK_CELLS):
        clock_insts.append(inst)
        continue
    group = unit_of(path) if len(path) > 1 else added_of(name)
    if group is None:
        raise SystemExit(f"picture: {name} belongs to no unit")
    counts[group] += 1
    picture.fill(inst.getBBox(), colour(colours[group]), 1.0)
    if master.isSequential():
        if path[0] == "u_core_reset" or name.startswith("u_distribute/port_rst_n"):
            reset.append(inst)
        elif path[0] == "u_distribute" and path[1] != "u_keygen":
            distribution.append(inst)
if not distribution or not reset:
    raise SystemExit("picture: no distribution or reset pipeline registers found")

# the top's clock: the trunk and its taps, then the tree below the taps
trunk_nets, tap_nets, tree_nets = [], [], []
for net in block.getNets():
    if net.getSigType() != "CLOCK":
        continue
    driver = net.getFirstOutput()
    name = driver.getInst().getName() if driver else ""
    if name.startswith("clock_trunk_") or any(term.getName() == "core_clk" for term in net.getBTerms()):
        trunk_nets.append(net)
    elif name.startswith(("clock_tap_", "clock_gate_tap")):
        tap_nets.append(net)
    else:
        tree_nets.append(net)
if not trunk_nets:
    raise SystemExit("picture: no clock trunk nets (clock_trunk_*)")

unrouted = 0
for nets, ink, width in ((tree_nets, colour(TREE, 110), 0.7), (tap_nets, colour(TAP), 2.0), (trunk_nets, colour(TRUNK), 3.2)):
    for net in nets:
        segments = wire_segments(net)
        if segments:
            for box in segments:
                picture.fill(box, ink, width)
        else:
            unrouted += 1
            for start, end in flylines(net):
                picture.line([start, end], ink, width / 2)

trunk = [inst for inst in clock_insts if inst.getName().startswith("clock_trunk_")]
taps = [inst for inst in clock_insts if inst.getName().startswith(("clock_tap_", "clock_gate_tap"))]
tree = [inst for inst in clock_insts if inst.getName().startswith(CLOCK_CELLS)]
for inst in tree:
    picture.fill(inst.getBBox(), colour(TREE), 2)
for inst in taps:
    picture.outline(inst.getBBox(), colour("#000000"), 1.0, colour(TAP), 8)
for inst in trunk:
    picture.outline(inst.getBBox(), colour("#000000"), 1.0, colour(TRUNK), 8)

# spine registers on top of everything
for inst in distribution:
    picture.fill(inst.getBBox(), colour(DISTRIBUTION), 3)
for inst in reset:
    picture.outline(inst.getBBox(), colour("#000000"), 1.0, colour(RESET), 9)

# pins and partition names
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in term.getBPins():
        for box in pin.getBoxes():
            picture.fill(box, colour("#c00000"), 2.5)
for inst in partitions:
    box = picture.visible(inst.getBBox())
    if box:
        picture.label((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2, f"{inst.getName()} ({inst.getOrient()})", 22, "#1f3b5a")

# legend
for name, prefixes, ink in UNITS:
    picture.key("fill", f"{name}: {counts[name]:,} cells", colour(ink))
for label, prefixes, ink in ADDED:
    picture.key("fill", f"{label}: {counts[label]:,} cells", colour(ink))
picture.key("marker", f"distribution registers in u_distribute: {len(distribution)}", colour(DISTRIBUTION), colour(DISTRIBUTION), 5)
picture.key("marker", f"core reset pipeline registers: {len(reset)}", colour(RESET), colour("#000000"), 10)
picture.key("marker", f"clock trunk buffers (clock_trunk_*): {len(trunk)}", colour(TRUNK), colour("#000000"), 10)
picture.key("line", "clock trunk and H-tree nets", colour(TRUNK), width=3.2)
picture.key("marker", f"clock taps (clock_tap_*, clock_gate_tap*): {len(taps)}", colour(TAP), colour("#000000"), 8)
picture.key("line", "tap nets", colour(TAP), width=2.0)
picture.key("marker", f"clock tree buffers and delay cells below the taps: {len(tree)}", colour(TREE), colour(TREE), 4)
picture.key("line", "clock tree nets below the taps", colour(TREE, 110), width=1.0)
picture.key("frame", "partition (pae_port)", colour("#e9eff6"), colour("#1f3b5a"), 2.0)
picture.key("fill", "placement blockage", colour("#fbe3c8"))
picture.key("marker", "pins", colour("#c00000"), colour("#c00000"), 5)
if unrouted:
    picture.key("line", f"unrouted clock nets as flylines: {unrouted}", colour(TREE), width=1.0)

subject = "west strip and the spine's west end" if window else "standard cells by unit, clock trunk and spine registers"
picture.save(os.environ["PICTURE_PNG"], title(block, subject))
