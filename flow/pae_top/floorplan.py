#!/usr/bin/env python3
import argparse
import math
import re
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
M4_PITCH, M4_OFFSET = 0.048, 0.012
M5_PITCH, M5_OFFSET = 0.048, 0.012

CORE_INSET = 1.08
PIN_WIDTH = 0.024
PIN_LENGTH = 0.48
WEST_STRIP = 24.0
CHANNEL = 8.0
SPINE = 16.0
EDGE_BAND = 6.0

BUMP_PITCH = 50.0
PAD_SIZE = 16.0
SUPPLY_PAIR_PITCH = 6.25
SUPPLY_WIDTH = 1.6

KEY_FENCE_SOUTH = 60.0
KEY_FENCE_NORTH = 120.0
PORT_COLUMN = 2.16
FENCES = {
    "key_derivation": ["u_distribute/u_keygen/*"],
    "registers": ["u_ahb_regs/*", "u_handshake/*", "u_scheduler/*", "u_core_reset/*", "u_fabric_reset/*"],
}
# The key beat multiplexer selects 64 of the 512 midstate bits for each beat.
# Placed freely it sat at the spine's west end, so that every midstate bit
# crossed between the corners of u_port0 and u_port4 (250 of the 670 nets
# there in run 13, where the router did not converge). Its cells, from the
# midstate nets forward to the beat registers, join the key derivation core's
# fence, and only the 64-bit beat crosses into the spine.
FENCE_CONES = {
    "key_derivation": ["u_distribute/inner_mid*", "u_distribute/outer_mid*"],
}
TRUNK_X = 12.0
TRUNK_BUFFER = "BUFx16f_ASAP7_75t_SL"


def snap_up(value, step):
    return round(math.ceil(round(value / step, 6)) * step, 4)


def snap(value, step, offset=0.0):
    return round(round((value - offset) / step) * step + offset, 4)


def read_lef(path):
    text = Path(path).read_text()
    macro = re.search(r"MACRO pae_port\b(.*?)END pae_port\b", text, re.S).group(1)
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro).groups())
    pins = {}
    for name, body in re.findall(r"PIN (\S+)\n(.*?)\n\s*END \1\n", macro, re.S):
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        rect = re.search(r"LAYER (\S+) ;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)
        layer = rect.group(1)
        x0, y0, x1, y1 = map(float, rect.groups()[1:])
        pins[name] = (layer, (x0 + x1) / 2, (y0 + y1) / 2)
    return width, height, pins


class Floorplan:
    def __init__(self, lef):
        self.part_width, self.part_height, self.part_pins = read_lef(lef)
        band = snap_up(EDGE_BAND - CORE_INSET, ROW_HEIGHT) + CORE_INSET
        spine = snap_up(SPINE, ROW_HEIGHT)
        # place_macro puts a block's origin on the M5 track pitch, so columns keep to it
        strip = snap_up(WEST_STRIP, M5_PITCH)
        channel = snap_up(CHANNEL, M5_PITCH)
        part_height = snap_up(self.part_height, ROW_HEIGHT)
        part_width = snap_up(self.part_width, M5_PITCH)
        self.band, self.spine, self.strip, self.channel = band, spine, strip, channel

        self.columns = [round(strip + i * (part_width + channel), 4) for i in range(4)]
        self.south_y = band
        self.north_y = round(band + part_height + spine, 4)
        # the core spans whole sites and rows, or the last column falls outside it
        core_width = snap_up(self.columns[-1] + part_width - CORE_INSET, SITE_WIDTH)
        self.die = (round(core_width + 2 * CORE_INSET, 4),
                    round(self.north_y + part_height + band, 4))
        self.core = (CORE_INSET, CORE_INSET, round(self.die[0] - CORE_INSET, 4), round(self.die[1] - CORE_INSET, 4))
        self.spine_y = (round(band + part_height, 4), round(band + part_height + spine, 4))

        self.partitions = {}
        for i, x in enumerate(self.columns):
            self.partitions[f"u_port{i}"] = (x, self.north_y, "R0")
            self.partitions[f"u_port{i + 4}"] = (x, self.south_y, "MX")

        columns = int((self.die[0] - PAD_SIZE) // BUMP_PITCH) + 1
        rows = int((self.die[1] - PAD_SIZE) // BUMP_PITCH) + 1
        self.bump_x = [round((self.die[0] - BUMP_PITCH * (columns - 1)) / 2 + i * BUMP_PITCH, 4) for i in range(columns)]
        self.bump_y = [round((self.die[1] - BUMP_PITCH * (rows - 1)) / 2 + j * BUMP_PITCH, 4) for j in range(rows)]

    def supply_offset(self, bump, core_start):
        # pdngen's offset places the centre of the first strap, VDD, a quarter
        # pitch below the centre of a pair that sits on the bump lattice
        first = bump - SUPPLY_PAIR_PITCH * math.floor((bump - core_start - SUPPLY_PAIR_PITCH / 2) / SUPPLY_PAIR_PITCH)
        return round(first - SUPPLY_PAIR_PITCH / 4 - core_start, 4)

    def size_mk(self):
        return (f"export DIE_AREA = 0 0 {self.die[0]} {self.die[1]}\n"
                f"export CORE_AREA = {' '.join(str(v) for v in self.core)}\n")

    def bumps_tcl(self):
        lines = [f"set supply_pair_pitch {SUPPLY_PAIR_PITCH}",
                 f"set supply_width {SUPPLY_WIDTH}",
                 f"set supply_spacing {SUPPLY_PAIR_PITCH / 2 - SUPPLY_WIDTH}",
                 f"set m9_offset {self.supply_offset(self.bump_x[0], self.core[0])}",
                 f"set m8_offset {self.supply_offset(self.bump_y[0], self.core[1])}"]
        return "\n".join(lines) + "\n"

    def macros_tcl(self):
        lines = ["set block [ord::get_db_block]", ""]
        lines.append("# partitions")
        for name, (x, y, orient) in self.partitions.items():
            lines.append(f"place_macro -macro_name {name} -location {{{x} {y}}} -orientation {orient}")
        lines.append("")

        # plain channels between partition columns carry wires only
        lines.append("# channels")
        for i in range(3):
            x0 = round(self.columns[i] + self.part_width, 4)
            x1 = self.columns[i + 1]
            for y0, y1 in ((self.south_y, self.spine_y[0]), (self.spine_y[1], self.die[1] - self.band)):
                lines.append(f"odb::dbBlockage_create $block {um(x0)} {um(y0)} {um(x1)} {um(y1)}")
        lines.append("")

        # The spine's horizontal tracks carry the buses to and from every
        # partition, so the top's own logic is fenced into the west strip
        # during global placement. The key derivation core sits across the
        # spine's west end, where its round loop and gated clock stay within
        # 180 um. The register block, the crossing and the scheduler sit south
        # of it, between the time bus and the AHB-Lite pins, so that the
        # switch time (78 bits) and the key bytes need not cross the core.
        middle = (self.spine_y[0] + self.spine_y[1]) / 2
        low = snap(middle - KEY_FENCE_SOUTH, ROW_HEIGHT, CORE_INSET)
        high = snap(middle + KEY_FENCE_NORTH, ROW_HEIGHT, CORE_INSET)
        # The placer inserts the port buffers ahead of global placement and
        # keeps them out of every fence, so a column along the west edge is
        # left free for them.
        west = CORE_INSET + PORT_COLUMN
        boxes = {"key_derivation": (low, high),
                 "registers": (self.core[1], low)}
        lines.append("# fences in the west strip")
        for name, (y0, y1) in boxes.items():
            lines.append(f"set region [odb::dbRegion_create $block {name}]")
            lines.append("$region setRegionType EXCLUSIVE")
            lines.append(f"odb::dbBox_create $region {um(west)} {um(y0)} {um(self.strip)} {um(y1)}")
            lines.append(f"set group [odb::dbGroup_create $region {name}]")
            lines.append("foreach inst [$block getInsts] {")
            condition = " || ".join(f"[string match {pattern} [$inst getName]]" for pattern in FENCES[name])
            lines.append(f"  if {{{condition}}} {{")
            lines.append("    $group addInst $inst")
            lines.append("  }")
            lines.append("}")
            if name in FENCE_CONES:
                lines += cone_tcl(FENCE_CONES[name])
            lines.append(f'utl::info FLW 905 "fence {name}: [llength [$group getInsts]] cells"')
            lines.append("")

        return "\n".join(lines) + "\n"

    def trunk_tcl(self):
        # Buffers of the core_clk trunk: one run north along the west strip, one
        # east along the spine's centre row to the spine centre, then an H-tree
        # to the quarter points and to each partition's clock pin. Each line is
        # name, x, y (lower left, on a site and a row) and the node that drives it.
        layer, pin_x, pin_y = self.part_pins["core_clk"]
        columns = [round(x + pin_x, 4) for x in self.columns]
        centre = round((columns[0] + columns[-1]) / 2, 4)
        quarters = [round((columns[0] + columns[1]) / 2, 4), round((columns[2] + columns[3]) / 2, 4)]
        # the row above the spine's middle, and the row below it
        upper = snap((self.spine_y[0] + self.spine_y[1]) / 2, ROW_HEIGHT, CORE_INSET)
        lower = round(upper - ROW_HEIGHT, 4)
        west = snap(TRUNK_X, SITE_WIDTH, CORE_INSET)
        middle = snap((west + centre) / 2, SITE_WIDTH, CORE_INSET)

        nodes = [("root", snap(2 * CORE_INSET, SITE_WIDTH, CORE_INSET), snap(4.0, ROW_HEIGHT, CORE_INSET), ""),
                 ("west", west, upper, "root"),
                 ("middle", middle, upper, "west")]
        for side, quarter in zip(("w", "e"), quarters):
            nodes.append((f"centre_{side}", snap(centre, SITE_WIDTH, CORE_INSET), upper if side == "w" else lower, "middle"))
            nodes.append((f"quarter_{side}w", snap(quarter, SITE_WIDTH, CORE_INSET), upper, f"centre_{side}"))
            nodes.append((f"quarter_{side}e", snap(quarter, SITE_WIDTH, CORE_INSET), lower, f"centre_{side}"))
        # Each partition's clock pin has a buffer of its own beside it. A trial
        # with the quarter buffers driving the two facing pins directly, about
        # 95 um away, read 408 ps of slew and 135 ps of wire delay at the
        # partition pin after global routing: the buffer beside the pin stays.
        sinks = []
        for i, x in enumerate(columns):
            parent = f"quarter_{'w' if i < 2 else 'e'}{'w' if i % 2 == 0 else 'e'}"
            nodes.append((f"port{i}", snap(x, SITE_WIDTH, CORE_INSET), upper, parent))
            nodes.append((f"port{i + 4}", snap(x, SITE_WIDTH, CORE_INSET), lower, parent))
            sinks += [(f"u_port{i}", f"port{i}"), (f"u_port{i + 4}", f"port{i + 4}")]

        # one tap that holds the top's own registers until they are placed
        taps = [("place", west, lower, "root")]

        lines = [f"set trunk_buffer {TRUNK_BUFFER}", "set trunk_nodes {"]
        lines += [f"  {{{name} {x} {y} {{{parent}}}}}" for name, x, y, parent in nodes]
        lines += ["}", "set trunk_sinks {"]
        lines += [f"  {{{partition} {node}}}" for partition, node in sinks]
        lines += ["}", "set trunk_taps {"]
        lines += [f"  {{{name} {x} {y} {parent}}}" for name, x, y, parent in taps]
        lines += ["}"]
        return "\n".join(lines) + "\n"

    def edge_pins(self, prefix, partition):
        x, y, orient = self.partitions[partition]
        # the pin's centre half its length inside the die edge
        side_y = round(self.die[1] - PIN_LENGTH / 2, 4) if orient == "R0" else PIN_LENGTH / 2
        pins = []
        for name, (layer, px, py) in self.part_pins.items():
            if not re.match(r"(txi|txo|rxi|rxo)_", name):
                continue
            pins.append((f"{prefix}_{name}", snap(x + px, M5_PITCH, M5_OFFSET), side_y))

        # two pins that snap to one track: move the later one east
        pins.sort(key=lambda pin: pin[1])
        for i in range(1, len(pins)):
            if pins[i][1] < pins[i - 1][1] + M5_PITCH - 1e-6:
                pins[i] = (pins[i][0], round(pins[i - 1][1] + M5_PITCH, 4), side_y)
        return pins

    def west_pins(self):
        height = self.die[1]
        mid = height / 2
        ahb = (["ahb_hsel", "ahb_hwrite", "ahb_hready", "ahb_hreadyout", "ahb_hresp"]
               + bus("ahb_htrans", 2) + bus("ahb_hsize", 3) + bus("ahb_haddr", 12)
               + interleave(bus("ahb_hwdata", 32), bus("ahb_hrdata", 32)))
        time = bus("ptp_time_nsec", 30) + bus("ptp_time_sec", 48)
        scan = ["scan_en", "test_mode"] + interleave(bus("scan_in", 67), bus("scan_out", 67))
        control = ["core_rst_n", "fabric_rst_n", "fabric_clk"]

        groups = [
            (["core_clk"], 4.0, 4.0),
            (time, 10.0, mid - 45.0),
            (ahb, mid - 40.0, mid + 40.0),
            (control, mid + 44.0, mid + 48.0),
            (scan, mid + 54.0, height - 8.0),
        ]
        pins = []
        for names, y0, y1 in groups:
            step = (y1 - y0) / max(len(names) - 1, 1)
            for i, name in enumerate(names):
                pins.append((name, PIN_LENGTH / 2, snap(y0 + i * step, M4_PITCH, M4_OFFSET)))
        return pins

    def pins_tcl(self):
        lines = ["# stream pins above and below their partition, in its own pin order"]
        for i in range(8):
            for name, x, y in self.edge_pins(f"p{i}", f"u_port{i}"):
                lines.append(f"place_pin -pin_name {{{name}}} -layer M5 -location {{{x} {y}}} -pin_size {{{PIN_WIDTH} {PIN_LENGTH}}}")
        lines.append("")
        lines.append("# clock, reset, time bus, AHB-Lite and scan on the west edge")
        for name, x, y in self.west_pins():
            lines.append(f"place_pin -pin_name {{{name}}} -layer M4 -location {{{x} {y}}} -pin_size {{{PIN_LENGTH} {PIN_WIDTH}}}")
        return "\n".join(lines) + "\n"

    def sources(self, straps):
        # points on each rail's M9 straps (centres as built) under that rail's
        # pads, a strap's width apart along the strap, so that they cover the
        # pad's whole height: a pad meets each strap under it along all of
        # its 16 um, not at a few spots (three points a strap until run 22)
        points = {"VDD": [], "VSS": []}
        half = PAD_SIZE / 2
        steps = int(round(PAD_SIZE / SUPPLY_WIDTH))
        offsets = [-half + SUPPLY_WIDTH / 2 + k * SUPPLY_WIDTH for k in range(steps)]
        for i, bx in enumerate(self.bump_x):
            for j, by in enumerate(self.bump_y):
                net = "VDD" if (i + j) % 2 == 0 else "VSS"
                for sx in straps[net]:
                    if abs(sx - bx) <= half - SUPPLY_WIDTH / 2:
                        for dy in offsets:
                            points[net].append(["M9", sx, round(by + dy, 4)])
        return points


def cone_tcl(patterns):
    # cells in the forward cone of the nets named, through logic, up to and
    # including the first registers, that are in no group yet
    condition = " || ".join(f"[string match {{{pattern}}} [$net getName]]" for pattern in patterns)
    return [
        "set front {}",
        "foreach net [$block getNets] {",
        f"  if {{{condition}}} {{ lappend front $net }}",
        "}",
        "if {![llength $front]} { utl::error FLW 906 \"no net for the fence's cone\" }",
        "set cone 0",
        "while {[llength $front]} {",
        "  set next {}",
        "  foreach net $front {",
        "    foreach iterm [$net getITerms] {",
        "      if {![$iterm isInputSignal]} continue",
        "      set inst [$iterm getInst]",
        "      if {[$inst getGroup] ne \"NULL\" || [[$inst getMaster] isBlock]} continue",
        "      $group addInst $inst",
        "      incr cone",
        "      if {[[$inst getMaster] isSequential]} continue",
        "      foreach out [$inst getITerms] {",
        "        if {[$out isOutputSignal] && [$out getNet] ne \"NULL\"} { lappend next [$out getNet] }",
        "      }",
        "    }",
        "  }",
        "  set front $next",
        "}",
        'utl::info FLW 907 "fence cone: $cone cells"',
    ]


def um(value):
    return int(round(value * 1000))


def bus(name, width):
    return [f"{name}[{i}]" for i in range(width)]


def interleave(first, second):
    return [name for pair in zip(first, second) for name in pair]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="abstract of pae_port")
    parser.add_argument("output", help="folder for size.mk, macros.tcl, pins.tcl, bumps.tcl and trunk.tcl")
    args = parser.parse_args()
    plan = Floorplan(args.lef)

    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    (output / "size.mk").write_text(plan.size_mk())
    (output / "macros.tcl").write_text(plan.macros_tcl())
    (output / "pins.tcl").write_text(plan.pins_tcl())
    (output / "bumps.tcl").write_text(plan.bumps_tcl())
    (output / "trunk.tcl").write_text(plan.trunk_tcl())


if __name__ == "__main__":
    main()
