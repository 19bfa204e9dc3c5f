#!/usr/bin/env python3
import argparse
import csv
import gzip
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

import numpy as np

# 3% at 1.25 times peak-load power, and static drop scales with current
HIERARCHY_PCT = 3.0
PEAK_SCALE = 1.25
RAILS = ("VDD", "VSS")
BINS = 200
IMAGE = 800
EMPTY = (48, 48, 48)
OVER = (255, 255, 255)
RAMP = np.array([(0, 0, 96), (0, 96, 255), (0, 208, 160), (160, 224, 0), (255, 176, 0), (224, 0, 0)], float)


def stop(text):
    print(f"ir_maps: cannot run, {text}")
    sys.exit(2)


def supply(liberty):
    opener = gzip.open if liberty.suffix == ".gz" else open
    try:
        with opener(liberty, "rt", errors="replace") as stream:
            for line in stream:
                match = re.search(r"\bnom_voltage\s*:\s*([\d.]+)", line)
                if match:
                    return float(match.group(1))
    except OSError as error:
        stop(f"{liberty} cannot be read ({error})")
    stop(f"{liberty} states no nom_voltage")


def limit(path):
    try:
        return tomllib.loads(path.read_text())["limits"]["ir_drop_pct"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        stop(f"{path} gives no limits.ir_drop_pct ({error})")


def read(path, rail, volts):
    rows = []
    try:
        with open(path, newline="") as stream:
            for number, row in enumerate(csv.DictReader(stream), 2):
                try:
                    voltage = float(row["Voltage"])
                    x, y = float(row["X location"]), float(row["Y location"])
                except (KeyError, TypeError, ValueError):
                    stop(f"{path} line {number} cannot be read")
                drop = volts - voltage if rail == "VDD" else voltage
                rows.append((row["Instance"].replace("\\", ""), x, y, drop))
    except OSError as error:
        stop(f"{path} cannot be read ({error})")
    if not rows:
        stop(f"{path} holds no instance")
    return rows


def placements(path):
    # the die of a level and where the top places each partition, from sign-off's DEF
    units = die = None
    copies = {}
    inside = False
    try:
        with open(path) as stream:
            for line in stream:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    points = [float(value) for value in re.findall(r"-?\d+", line)]
                    die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
                elif line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside:
                    match = re.match(r"\s*-\s+(u_port\d+)\s+pae_port\b.*?\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
                    if match:
                        copies[match.group(1)] = (float(match.group(2)), float(match.group(3)), match.group(4))
    except OSError as error:
        stop(f"{path} cannot be read ({error})")
    if units is None or die is None:
        stop(f"{path} gives no units or die area")
    die = tuple(value / units for value in die)
    return die, {name: (x / units, y / units, orient) for name, (x, y, orient) in copies.items()}


def place(rows, die, origin, orient):
    x0, y0, x1, y1 = die
    width, height = x1 - x0, y1 - y0
    left, bottom = origin
    moves = {"N": lambda x, y: (x, y), "S": lambda x, y: (width - x, height - y),
             "FN": lambda x, y: (width - x, y), "FS": lambda x, y: (x, height - y)}
    if orient not in moves:
        stop(f"a partition placed in {orient}, which the map does not turn")
    placed = []
    for name, x, y, drop in rows:
        u, v = moves[orient](x - x0, y - y0)
        placed.append((name, left + u, bottom + v, drop))
    return placed


def colour(share):
    position = np.clip(share, 0, 1) * (len(RAMP) - 1)
    low = np.minimum(position.astype(int), len(RAMP) - 2)
    part = (position - low)[..., None]
    return RAMP[low] * (1 - part) + RAMP[low + 1] * part


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw(path, rows, scale_volts):
    # worst drop in each bin, coloured from none to the level's limit, white above it
    points = np.array([(x, y, drop) for _, x, y, drop in rows])
    x0, y0 = points[:, 0].min(), points[:, 1].min()
    size = max(points[:, 0].max() - x0, points[:, 1].max() - y0) / BINS or 1.0
    columns = int((points[:, 0].max() - x0) / size) + 1
    lines = int((points[:, 1].max() - y0) / size) + 1
    worst = np.full((lines, columns), -np.inf)
    column = ((points[:, 0] - x0) / size).astype(int)
    line = lines - 1 - ((points[:, 1] - y0) / size).astype(int)
    np.maximum.at(worst, (line, column), points[:, 2])

    pixels = np.empty((lines, columns, 3))
    pixels[:] = EMPTY
    filled = np.isfinite(worst)
    pixels[filled] = colour(worst[filled] / scale_volts)
    pixels[filled & (worst > scale_volts)] = OVER

    # colour bar from none to the limit along the bottom
    bar = np.repeat(colour(np.linspace(0, 1, columns))[None], max(2, lines // 20), axis=0)
    gap = np.full((1, columns, 3), EMPTY, float)
    pixels = np.concatenate([pixels, gap, bar])
    block = max(1, IMAGE // max(columns, lines))
    pixels = np.repeat(np.repeat(pixels, block, axis=0), block, axis=1)
    path.parent.mkdir(parents=True, exist_ok=True)
    write_png(path, pixels.round().astype(np.uint8))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--port", type=Path, required=True, help="sign-off output folder of pae_port")
    parser.add_argument("--top", type=Path, required=True, help="sign-off output folder of pae_top")
    parser.add_argument("--port-limits", type=Path, required=True)
    parser.add_argument("--top-limits", type=Path, required=True)
    parser.add_argument("--liberty", type=Path, required=True, help="a Liberty file of the power corner")
    parser.add_argument("--maps", type=Path, required=True, help="folder for the PNG maps")
    arguments = parser.parse_args()

    volts = supply(arguments.liberty)
    print(f"ir_maps: supply {volts:g} V from {arguments.liberty.name}")
    levels = {"pae_port": (arguments.port, limit(arguments.port_limits)),
              "pae_top": (arguments.top, limit(arguments.top_limits))}

    worst = {}
    at_pins = {}
    rows_of = {}
    for level, (folder, level_limit) in levels.items():
        for rail in RAILS:
            rows = read(folder / "ir" / f"{rail}.voltage.csv", rail, volts)
            rows_of[level, rail] = rows
            name, x, y, drop = max(rows, key=lambda row: row[3])
            worst[level, rail] = drop
            picture = arguments.maps / f"{level}_{rail}.png"
            draw(picture, rows, level_limit * volts / 100)
            print(f"ir_maps: {level:8} {rail} worst {1e3 * drop:6.2f} mV ({100 * drop / volts:.3f}%) at {name} "
                  f"({x:g}, {y:g}) over {len(rows)} instances, map {picture} scaled to {level_limit:g}%")
            if level == "pae_top":
                for name, _, _, drop in rows:
                    if re.fullmatch(r"u_port\d+", name):
                        at_pins[name, rail] = max(drop, at_pins.get((name, rail), 0.0))

    # the partition's own drop adds to the top's drop at its supply pins
    copies = sorted({name for name, _ in at_pins}, key=lambda name: int(name[6:]))
    if not copies:
        stop("the top's voltage files hold no row of a partition u_portN")
    port_die, _ = placements(arguments.port / "layout" / "final.def")
    _, placed = placements(arguments.top / "layout" / "final.def")
    missed = []
    for rail in RAILS:
        block = [row for row in rows_of["pae_top", rail] if row[0] not in placed]
        for name in copies:
            if (name, rail) not in at_pins or name not in placed:
                stop(f"the top's {rail} voltage file or its DEF holds no {name}")
            top_drop, own = at_pins[name, rail], worst["pae_port", rail]
            total = 100 * (top_drop + own) / volts
            print(f"ir_maps: {name:8} {rail} top {100 * top_drop / volts:.3f}% + own {100 * own / volts:.3f}% "
                  f"= {total:.3f}% at peak load, {PEAK_SCALE * total:.3f}% at {PEAK_SCALE:g} times, at most {HIERARCHY_PCT:g}%")
            if PEAK_SCALE * total > HIERARCHY_PCT:
                missed.append(f"{name} {rail}")
            x, y, orient = placed[name]
            shifted = [(cell, cx, cy, drop + top_drop) for cell, cx, cy, drop in rows_of["pae_port", rail]]
            block += place(shifted, port_die, (x, y), orient)
        picture = arguments.maps / f"block_{rail}.png"
        draw(picture, block, HIERARCHY_PCT / PEAK_SCALE * volts / 100)
        print(f"ir_maps: block    {rail} map of both levels {picture} scaled to {HIERARCHY_PCT / PEAK_SCALE:g}%")

    if missed:
        print(f"ir_maps: FAIL, drop over {HIERARCHY_PCT:g}% at {PEAK_SCALE:g} times peak load: {', '.join(missed)}")
        sys.exit(1)
    print("ir_maps: PASS")


main()
