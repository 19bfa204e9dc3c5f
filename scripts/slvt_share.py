import os
import re
import sys

import odb

LIMIT_PCT = 28.0
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = ("CORE_SPACER", "CORE_WELLTAP")


def stop(text):
    print(f"slvt_share: cannot run, {text}")
    sys.exit(2)


def read(path):
    if not os.path.isfile(path):
        stop(f"{path} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        stop(f"{path} holds no design")
    return chip.getBlock()


def count(block):
    # fill, decap and taps carry no logic and are left out of both counts
    cells = slvt = 0
    blocks = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            blocks[master.getName()] = blocks.get(master.getName(), 0) + 1
            continue
        if master.getType() in PHYSICAL:
            continue
        flavour = FLAVOUR.search(master.getName())
        if flavour is None:
            stop(f"{inst.getName()} is {master.getName()}, of no ASAP7 threshold flavour")
        cells += 1
        slvt += flavour.group(1) == "SL"
    if not cells:
        stop(f"{block.getName()} holds no standard cell")
    return cells, slvt, blocks


def judge(name, slvt, cells):
    share = 100 * slvt / cells
    print(f"slvt_share: {name:38} {slvt:8d} of {cells:8d} cells SLVT, {share:5.2f}%")
    return share <= LIMIT_PCT


def main():
    if len(sys.argv) != 3:
        stop("give the routed partition database and then the routed top database")
    partition, top = read(sys.argv[1]), read(sys.argv[2])
    part_cells, part_slvt, _ = count(partition)
    top_cells, top_slvt, blocks = count(top)
    copies = blocks.get(partition.getName(), 0)
    if not copies:
        stop(f"{top.getName()} holds no instance of {partition.getName()}")

    print("slvt_share: logic cells only, without fill, decap and taps, and at most "
          f"{LIMIT_PCT:g}% SLVT at each level and over the design")
    passed = [judge(partition.getName(), part_slvt, part_cells),
              judge(f"{top.getName()} own cells", top_slvt, top_cells),
              judge(f"design ({copies} x {partition.getName()} and {top.getName()})",
                    copies * part_slvt + top_slvt, copies * part_cells + top_cells)]
    if not all(passed):
        print(f"slvt_share: FAIL, SLVT above {LIMIT_PCT:g}% of cells")
        sys.exit(1)
    print("slvt_share: PASS")


main()
