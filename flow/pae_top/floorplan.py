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
WEST_STRIP = 24.0
CHANNEL = 8.0
SPINE = 16.0
EDGE_BAND = 6.0

BUMP_PITCH = 50.0
PAD_SIZE = 16.0
SUPPLY_PAIR_PITCH = 6.25
SUPPLY_WIDTH = 1.6

TRUNK_KEEPOUT = (10.8, 13.5)
SPINE_KEEPOUT_ROWS = 10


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
        # first strap pair centred on the bump lattice, one pair pitch inside the core
        first = bump - SUPPLY_PAIR_PITCH * math.floor((bump - core_start - SUPPLY_PAIR_PITCH / 2) / SUPPLY_PAIR_PITCH)
        return round(first - SUPPLY_PAIR_PITCH / 4 - SUPPLY_WIDTH / 2 - core_start, 4)

    def supply_straps(self, bump, core_start, core_end, net):
        # strap centres of one net along one axis: VDD a quarter pitch below each pair centre, VSS above
        start = core_start + self.supply_offset(bump, core_start) + SUPPLY_WIDTH / 2
        if net == "VSS":
            start += SUPPLY_PAIR_PITCH / 2
        centres = []
        while start + SUPPLY_WIDTH / 2 <= core_end:
            centres.append(round(start, 4))
            start += SUPPLY_PAIR_PITCH
        return centres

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

        # reserved for the core_clk trunk and spine H-tree buffers, freed when the tree is built
        lines.append("# clock trunk reservation")
        x0, x1 = TRUNK_KEEPOUT
        spine_mid = (self.spine_y[0] + self.spine_y[1]) / 2
        half = SPINE_KEEPOUT_ROWS * ROW_HEIGHT / 2
        y0 = snap(spine_mid - half, ROW_HEIGHT, CORE_INSET)
        y1 = round(y0 + SPINE_KEEPOUT_ROWS * ROW_HEIGHT, 4)
        lines.append(f"odb::dbBlockage_create $block {um(x0)} {um(self.core[1])} {um(x1)} {um(y1)}")
        lines.append(f"odb::dbBlockage_create $block {um(x1)} {um(y0)} {um(self.core[2])} {um(y1)}")
        return "\n".join(lines) + "\n"

    def edge_pins(self, prefix, partition):
        x, y, orient = self.partitions[partition]
        side_y = self.die[1] if orient == "R0" else 0.0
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
                pins.append((name, 0.0, snap(y0 + i * step, M4_PITCH, M4_OFFSET)))
        return pins

    def pins_tcl(self):
        lines = ["# stream pins above and below their partition, in its own pin order"]
        for i in range(8):
            for name, x, y in self.edge_pins(f"p{i}", f"u_port{i}"):
                lines.append(f"place_pin -pin_name {{{name}}} -layer M5 -location {{{x} {y}}} -pin_size {{0.024 0.48}}")
        lines.append("")
        lines.append("# clock, reset, time bus, AHB-Lite and scan on the west edge")
        for name, x, y in self.west_pins():
            lines.append(f"place_pin -pin_name {{{name}}} -layer M4 -location {{{x} {y}}} -pin_size {{0.48 0.024}}")
        return "\n".join(lines) + "\n"

    def sources(self):
        # points on each rail's M9 straps where they pass under that rail's pads
        points = {"VDD": [], "VSS": []}
        half = PAD_SIZE / 2
        for i, bx in enumerate(self.bump_x):
            for j, by in enumerate(self.bump_y):
                net = "VDD" if (i + j) % 2 == 0 else "VSS"
                for sx in self.supply_straps(self.bump_x[0], self.core[0], self.core[2], net):
                    if abs(sx - bx) <= half - SUPPLY_WIDTH / 2:
                        for dy in (-half / 2, 0.0, half / 2):
                            points[net].append(["M9", sx, round(by + dy, 4)])
        return points


def um(value):
    return int(round(value * 1000))


def bus(name, width):
    return [f"{name}[{i}]" for i in range(width)]


def interleave(first, second):
    return [name for pair in zip(first, second) for name in pair]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="abstract of pae_port")
    parser.add_argument("output", help="folder for size.mk, macros.tcl, pins.tcl and bumps.tcl")
    parser.add_argument("--sources", action="store_true", help="print power.sources for sign-off")
    args = parser.parse_args()
    plan = Floorplan(args.lef)

    if args.sources:
        for net, points in plan.sources().items():
            print(f"sources.{net} = [" + ", ".join(f'["{p[0]}", {p[1]}, {p[2]}]' for p in points) + "]")
        return

    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    (output / "size.mk").write_text(plan.size_mk())
    (output / "macros.tcl").write_text(plan.macros_tcl())
    (output / "pins.tcl").write_text(plan.pins_tcl())
    (output / "bumps.tcl").write_text(plan.bumps_tcl())


if __name__ == "__main__":
    main()
