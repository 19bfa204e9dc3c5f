import os
import sys

import odb

# The band is the specification's (Floorplan): 53% is the requirements'
# ceiling, and below 50% the outline has outgrown its cells.
TARGET_PCT = 53.0
FLOOR_PCT = 50.0


def stop(text):
    print(f"utilization: cannot run, {text}")
    sys.exit(2)


def area(block, master):
    units = block.getDbUnitsPerMicron()
    return master.getWidth() * master.getHeight() / units**2


def kind(master):
    name = master.getName()
    if master.isBlock():
        return "macros"
    if master.getType() == "CORE_WELLTAP":
        return "taps"
    if name.startswith("DECAP"):
        return "decap"
    if master.getType() == "CORE_SPACER" or name.startswith("FILLER"):
        return "fill"
    if master.isCore():
        return "cells"
    return None


def measure(path):
    if not os.path.isfile(path):
        stop(f"{path} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        stop(f"{path} holds no design")

    totals = {name: [0, 0.0] for name in ("cells", "taps", "macros", "fill", "decap")}
    for inst in block.getInsts():
        group = kind(inst.getMaster())
        if group is None:
            stop(f"{inst.getName()} is a {inst.getMaster().getType()} master, which is neither a standard cell nor a macro")
        totals[group][0] += 1
        totals[group][1] += area(block, inst.getMaster())
    if not totals["cells"][0]:
        stop(f"{path} holds no standard cell")

    core = block.getCoreArea()
    units = block.getDbUnitsPerMicron()
    width, height = core.dx() / units, core.dy() / units
    if width * height <= 0:
        stop(f"{path} has no core area")
    routed = sum(1 for net in block.getNets() if net.getWire() is not None)

    used = totals["cells"][1] + totals["taps"][1] + totals["macros"][1]
    share = 100 * used / (width * height)
    print(f"utilization: {block.getName()} from {path}, {routed} routed signal nets")
    print(f"utilization: core {width:.3f} x {height:.3f} um, {width * height:.1f} um2")
    for group in ("cells", "taps", "macros", "fill", "decap"):
        count, total = totals[group]
        counted = "counted" if group in ("cells", "taps", "macros") else "left out"
        print(f"utilization: {group:6} {count:7d} {total:10.1f} um2  {counted}")
    print(f"utilization: {block.getName()} {share:.2f}% (standard cells with taps, without fill and decap, "
          f"plus macros, over the core), {FLOOR_PCT:g}% to {TARGET_PCT:g}%")
    return block.getName(), share


def main():
    if len(sys.argv) < 2:
        stop("give the routed partition databases")
    missed = [(name, share) for name, share in map(measure, sys.argv[1:]) if not FLOOR_PCT <= share <= TARGET_PCT]
    for name, share in missed:
        side = f"above {TARGET_PCT:g}%" if share > TARGET_PCT else f"below {FLOOR_PCT:g}%"
        print(f"utilization: FAIL, {name} at {share:.2f}% is {side}")
    if missed:
        sys.exit(1)
    print("utilization: PASS")


main()
