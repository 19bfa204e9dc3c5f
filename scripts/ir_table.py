#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from ir_files import levels, limit, shown, stop, supply, voltages

TOOL = "ir_table"
HIERARCHY_PCT = 3.0
PEAK_SCALE = 1.25
RAILS = ("VDD", "VSS")
PORTS = [f"u_port{index}" for index in range(8)]
PHYSICAL = r"(FILLER|TAP|PHY)_\w+"

# clock cells of the spine: trunk stages, the taps on the trunk, and the trees behind each tap
SPINE = (("trunk buffers", r"clock_trunk_\w+"),
         ("tap buffers", r"clock_tap_\w+"),
         ("tap trees", r"clkbuf_\w+_clock_tap_\w+"))


def worst(rows, pattern=None):
    chosen = [row for row in rows if pattern is None or re.fullmatch(pattern, row[0])]
    return max(chosen, key=lambda row: row[3]) if chosen else None


def main():
    parser = argparse.ArgumentParser()
    levels(parser)
    parser.add_argument("--out", type=Path, required=True, help="reStructuredText table")
    arguments = parser.parse_args()

    volts = supply(TOOL, arguments.liberty)
    port_limit = limit(TOOL, arguments.port_limits)
    top_limit = limit(TOOL, arguments.top_limits)

    def percent(drop):
        return 100 * drop / volts

    def cells(drop, scaled=True):
        text = [f"{1e3 * drop:.2f}", f"{percent(drop):.3f}"]
        return text + [f"{PEAK_SCALE * percent(drop):.3f}"] if scaled else text

    rows = []
    missed = []
    for rail in RAILS:
        own = voltages(TOOL, arguments.port / "ir" / f"{rail}.voltage.csv", rail, volts)
        top = voltages(TOOL, arguments.top / "ir" / f"{rail}.voltage.csv", rail, volts)
        own_worst = worst(own)
        beneath = {name: drop for name, _, _, drop in top if name in PORTS}
        absent = [name for name in PORTS if name not in beneath]
        if absent:
            stop(TOOL, f"the top's {rail} voltage file holds no row of {', '.join(absent)}")

        # the partition's own drop adds to the top's drop at its supply pins
        for name in PORTS:
            total = beneath[name] + own_worst[3]
            scaled = PEAK_SCALE * percent(total)
            verdict = "met" if scaled <= HIERARCHY_PCT else "MISSED"
            if verdict != "met":
                missed.append(f"{name} {rail}")
            rows.append([name, rail, *cells(own_worst[3], False), *cells(beneath[name], False), *cells(total),
                         f"{HIERARCHY_PCT:g}", verdict])
            print(f"{TOOL}: {name:8} {rail} own {percent(own_worst[3]):.3f}% + top {percent(beneath[name]):.3f}% "
                  f"= {percent(total):.3f}% at peak load, {scaled:.3f}% at {PEAK_SCALE:g} times, at most {HIERARCHY_PCT:g}%")

        # the partition's and the top's own limits at peak load
        for level, found, level_limit in (("pae_port", own_worst, port_limit), ("pae_top", worst(top), top_limit)):
            verdict = "met" if percent(found[3]) <= level_limit else "MISSED"
            if verdict != "met":
                missed.append(f"{level} {rail}")
            rows.append([f"{level} worst, at {found[0]} ({found[1]:g}, {found[2]:g})", rail, "", "", "", "",
                         *cells(found[3]), f"{level_limit:g} at peak", verdict])
            print(f"{TOOL}: {level:8} {rail} worst {1e3 * found[3]:.2f} mV ({percent(found[3]):.3f}%) at {found[0]}, "
                  f"at most {level_limit:g}% at peak load")

        # the top's own logic, without the partitions, fill, taps and end caps, and the clock cells of the spine
        logic = [row for row in top if row[0] not in PORTS and not re.fullmatch(PHYSICAL, row[0])]
        groups = [("top's own logic cells", worst(logic))]
        groups += [(label, worst(top, pattern)) for label, pattern in SPINE]
        for label, found in groups:
            if found is None:
                stop(TOOL, f"the top's {rail} voltage file holds no {label}")
            verdict = "met" if PEAK_SCALE * percent(found[3]) <= HIERARCHY_PCT else "MISSED"
            if verdict != "met":
                missed.append(f"{label} {rail}")
            rows.append([f"{label}, worst at {found[0]} ({found[1]:g}, {found[2]:g})", rail, "", "", "", "",
                         *cells(found[3]), f"{HIERARCHY_PCT:g}", verdict])
            print(f"{TOOL}: {label} {rail} worst {1e3 * found[3]:.2f} mV ({percent(found[3]):.3f}%) at {found[0]}")

    heads = ["where", "rail", "partition (mV)", "partition (%)", "top beneath (mV)", "top beneath (%)",
             "drop at peak (mV)", "drop at peak (%)", f"at {PEAK_SCALE:g} times (%)", "limit (%)", "verdict"]
    lines = [f".. made by scripts/ir_table.py (make ir-table) from {shown(arguments.top)} and {shown(arguments.port)}", "",
             ".. list-table::", "   :header-rows: 1", ""]
    for row in [heads] + rows:
        lines += [f"   * - {row[0]}"] + [f"     - {cell}" for cell in row[1:]]
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")
    print(f"{TOOL}: table of {len(rows)} rows in {shown(arguments.out)}")

    if missed:
        print(f"{TOOL}: FAIL, over the limit: {', '.join(missed)}")
        sys.exit(1)
    print(f"{TOOL}: PASS")


main()
