import os
import sys

import odb

LIMIT_UM = 12.0
PARTITION = "pae_port"
PHYSICAL = ("CORE_SPACER", "CORE_WELLTAP")

# The floorplan fills these spaces with the top's own logic: the west strip,
# the spine between the rows and the port buffer bands along the north and
# south edges. Every other gap is a plain channel. A logic space that holds
# no logic cell is plain as well and is held to the limit.
LOGIC_SPACES = {"west edge": "west strip", "between rows": "spine",
                "north edge": "north port band", "south edge": "south port band"}


def stop(text):
    print(f"channels: cannot run, {text}")
    sys.exit(2)


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) > max(low_a, low_b)


def gaps(boxes, die):
    # (name, side, x0, y0, x1, y1) of the free space beside each partition, to
    # its nearest neighbour or to the die edge where none stands between
    found = []
    for name, (x0, y0, x1, y1) in sorted(boxes.items()):
        east = [box for other, box in boxes.items() if other != name and box[0] >= x1 and overlap(y0, y1, box[1], box[3])]
        west = [box for other, box in boxes.items() if other != name and box[2] <= x0 and overlap(y0, y1, box[1], box[3])]
        north = [box for other, box in boxes.items() if other != name and box[1] >= y1 and overlap(x0, x1, box[0], box[2])]
        south = [box for other, box in boxes.items() if other != name and box[3] <= y0 and overlap(x0, x1, box[0], box[2])]
        if east:
            neighbour = min(east, key=lambda box: box[0])
            found.append((name, "between columns", x1, max(y0, neighbour[1]), neighbour[0], min(y1, neighbour[3])))
        else:
            found.append((name, "east edge", x1, y0, die[2], y1))
        if north:
            neighbour = min(north, key=lambda box: box[1])
            found.append((name, "between rows", max(x0, neighbour[0]), y1, min(x1, neighbour[2]), neighbour[1]))
        else:
            found.append((name, "north edge", x0, y1, x1, die[3]))
        if not west:
            found.append((name, "west edge", die[0], y0, x0, y1))
        if not south:
            found.append((name, "south edge", x0, die[1], x1, y0))
    return found


def logic_cells(block, area):
    x0, y0, x1, y1 = area
    total = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in PHYSICAL:
            continue
        box = inst.getBBox()
        if overlap(x0, x1, box.xMin(), box.xMax()) and overlap(y0, y1, box.yMin(), box.yMax()):
            total += 1
    return total


def main():
    if len(sys.argv) != 2:
        stop("give the top's database")
    path = sys.argv[1]
    if not os.path.isfile(path):
        stop(f"{path} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        stop(f"{path} holds no design")

    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    die = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
    boxes = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != PARTITION:
            continue
        if not inst.isPlaced():
            stop(f"{inst.getName()} is not placed")
        box = inst.getBBox()
        boxes[inst.getName()] = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        if box.xMin() < die[0] or box.yMin() < die[1] or box.xMax() > die[2] or box.yMax() > die[3]:
            stop(f"{inst.getName()} reaches outside the die")
    if len(boxes) < 2:
        stop(f"{block.getName()} holds {len(boxes)} placed {PARTITION} instances")

    print(f"channels: {len(boxes)} partitions in {block.getName()} from {path}; plain channels at most {LIMIT_UM:g} um")
    missed = []
    for name, side, x0, y0, x1, y1 in gaps(boxes, die):
        vertical = side in ("between columns", "east edge", "west edge")
        width = (x1 - x0 if vertical else y1 - y0) / units
        if width < 0:
            stop(f"{name} overlaps its neighbour {side}")
        cells = logic_cells(block, (x0, y0, x1, y1))
        space = LOGIC_SPACES.get(side) if cells else None
        kind = space or "plain channel"
        print(f"channels: {name:8} {side:15} {width:8.3f} um  {kind:16} {cells:5d} logic cells  "
              f"x {x0 / units:.3f} to {x1 / units:.3f}, y {y0 / units:.3f} to {y1 / units:.3f}")
        if space is None and width > LIMIT_UM:
            missed.append(f"{name} {side} {width:.3f} um")

    if missed:
        print(f"channels: FAIL, plain channels wider than {LIMIT_UM:g} um: {', '.join(missed)}")
        sys.exit(1)
    print("channels: PASS")


main()
