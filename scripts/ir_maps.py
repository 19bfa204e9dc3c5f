#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

from ir_files import levels, limit, shown, stop as stop_tool, supply, voltages

TOOL = "ir_maps"

# 3% at 1.25 times peak-load power, and static drop scales with current
HIERARCHY_PCT = 3.0
PEAK_SCALE = 1.25
RAILS = ("VDD", "VSS")
EMPTY = (48, 48, 48)
OVER = (255, 255, 255)
INK = (230, 230, 230)
RAMP = np.array([(0, 0, 96), (0, 96, 255), (0, 208, 160), (160, 224, 0), (255, 176, 0), (224, 0, 0)], float)

# map sizes: bins along the longer side and image width, full size and for the records
FULL = (750, 1500)
SMALL = (200, 800)

# a 5 x 7 pixel font for the scale's labels
GLYPHS = {
    "0": (".###.", "#...#", "#..##", "#.#.#", "##..#", "#...#", ".###."),
    "1": ("..#..", ".##..", "..#..", "..#..", "..#..", "..#..", ".###."),
    "2": (".###.", "#...#", "....#", "...#.", "..#..", ".#...", "#####"),
    "3": ("#####", "...#.", "..#..", "...#.", "....#", "#...#", ".###."),
    "4": ("...#.", "..##.", ".#.#.", "#..#.", "#####", "...#.", "...#."),
    "5": ("#####", "#....", "####.", "....#", "....#", "#...#", ".###."),
    "6": ("..##.", ".#...", "#....", "####.", "#...#", "#...#", ".###."),
    "7": ("#####", "....#", "...#.", "..#..", ".#...", ".#...", ".#..."),
    "8": (".###.", "#...#", "#...#", ".###.", "#...#", "#...#", ".###."),
    "9": (".###.", "#...#", "#...#", ".####", "....#", "...#.", ".##.."),
    ".": (".....", ".....", ".....", ".....", ".....", ".##..", ".##.."),
    "%": ("##...", "##..#", "...#.", "..#..", ".#...", "#..##", "...##"),
    "m": (".....", ".....", "##.#.", "#.#.#", "#.#.#", "#...#", "#...#"),
    "V": ("#...#", "#...#", "#...#", "#...#", "#...#", ".#.#.", "..#.."),
    "D": ("###..", "#..#.", "#...#", "#...#", "#...#", "#..#.", "###.."),
    "S": (".####", "#....", "#....", ".###.", "....#", "....#", "####."),
    "l": (".##..", "..#..", "..#..", "..#..", "..#..", "..#..", ".###."),
    "i": ("..#..", ".....", ".##..", "..#..", "..#..", "..#..", ".###."),
    "t": (".#...", ".#...", "###..", ".#...", ".#...", ".#..#", "..##."),
    " ": (".....",) * 7,
}


def stop(text):
    stop_tool(TOOL, text)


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
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def text(pixels, words, x, y, size, centre=True):
    width = 6 * size * len(words) - size
    left = int(x - width / 2) if centre else int(x)
    left = min(max(left, 0), pixels.shape[1] - width)
    for index, letter in enumerate(words):
        for row, line in enumerate(GLYPHS[letter]):
            for column, mark in enumerate(line):
                if mark == "#":
                    u = left + (6 * index + column) * size
                    v = y + row * size
                    pixels[v:v + size, u:u + size] = INK


def legend(width, rail, scale_volts, volts, note_pct):
    # colour bar from none to the limit, white beyond it, ticks in mV and in percent of the supply
    size = max(1, width // 400)
    margin = 12 * size
    panel = np.empty((48 * size, width, 3))
    panel[:] = EMPTY
    text(panel, rail, margin, 2 * size, size, centre=False)
    left, right = margin + 26 * size, width - margin
    over = (right - left) // 12
    top, bottom = 11 * size, 19 * size
    span = right - over - left
    panel[top:bottom, left:right - over] = colour(np.linspace(0, 1, span))[None]
    panel[top:bottom, right - over + 4 * size:right] = OVER
    for step in range(5):
        share = step / 4
        x = left + int(share * (span - 1))
        panel[bottom:bottom + 3 * size, x:x + size] = INK
        millivolts = 1e3 * share * scale_volts
        text(panel, f"{millivolts:.1f} mV" if step else "0", x, bottom + 5 * size, size)
        text(panel, f"{100 * share * scale_volts / volts:.2f}%" if step else "0", x, bottom + 14 * size, size)
    # the limit at the end of the colours
    limit_x = left + span - 1
    panel[top - 3 * size:bottom + 3 * size, limit_x - size:limit_x + size] = OVER
    text(panel, f"limit {note_pct}", limit_x, 2 * size, size)
    return panel


def draw(path, rows, rail, scale_volts, volts, note_pct, bins, width):
    # worst drop in each bin, coloured from none to the level's limit, white above it
    points = np.array([(x, y, drop) for _, x, y, drop in rows])
    x0, y0 = points[:, 0].min(), points[:, 1].min()
    size = max(points[:, 0].max() - x0, points[:, 1].max() - y0) / bins or 1.0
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
    block = max(1, width // max(columns, lines))
    pixels = np.repeat(np.repeat(pixels, block, axis=0), block, axis=1)
    pixels = np.concatenate([pixels, legend(pixels.shape[1], rail, scale_volts, volts, note_pct)])
    write_png(path, pixels.round().astype(np.uint8))


def main():
    parser = argparse.ArgumentParser()
    levels(parser)
    parser.add_argument("--maps", type=Path, required=True, help="folder for the full-size PNG maps")
    parser.add_argument("--copies", type=Path, help="folder for small copies named after the runs")
    parser.add_argument("--top-run", help="run of the top, for the copies' names")
    parser.add_argument("--port-run", help="run of the partition, for the copies' names")
    arguments = parser.parse_args()
    if arguments.copies and not (arguments.top_run and arguments.port_run and
                                 re.fullmatch(r"\d+", arguments.top_run + arguments.port_run)):
        stop("small copies need the run numbers --top-run and --port-run")

    volts = supply(TOOL, arguments.liberty)
    print(f"{TOOL}: supply {volts:g} V from {arguments.liberty.name}")
    folders = {"pae_port": (arguments.port, limit(TOOL, arguments.port_limits)),
              "pae_top": (arguments.top, limit(TOOL, arguments.top_limits))}
    runs = {"pae_port": f"pae_port_{arguments.port_run}", "pae_top": f"pae_top_{arguments.top_run}",
            "block": f"pae_top_{arguments.top_run}_port_{arguments.port_run}"}

    def maps(stem, rows, rail, limit_pct):
        scale_volts = limit_pct * volts / 100
        picture = arguments.maps / f"{stem}_{rail}.png"
        draw(picture, rows, rail, scale_volts, volts, f"{limit_pct:g}%", *FULL)
        written = [shown(picture)]
        if arguments.copies:
            copy = arguments.copies / f"{runs[stem]}_ir_{rail.lower()}.png"
            draw(copy, rows, rail, scale_volts, volts, f"{limit_pct:g}%", *SMALL)
            if copy.stat().st_size >= 300_000:
                stop(f"{shown(copy)} is {copy.stat().st_size} bytes, not under 300 kB")
            written.append(shown(copy))
        return " and ".join(written)

    worst = {}
    at_pins = {}
    rows_of = {}
    for level, (folder, level_limit) in folders.items():
        for rail in RAILS:
            rows = voltages(TOOL, folder / "ir" / f"{rail}.voltage.csv", rail, volts)
            rows_of[level, rail] = rows
            name, x, y, drop = max(rows, key=lambda row: row[3])
            worst[level, rail] = drop
            written = maps(level, rows, rail, level_limit)
            print(f"{TOOL}: {level:8} {rail} worst {1e3 * drop:6.2f} mV ({100 * drop / volts:.3f}%) at {name} "
                  f"({x:g}, {y:g}) over {len(rows)} instances, map {written} scaled to {level_limit:g}%")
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
            print(f"{TOOL}: {name:8} {rail} top {100 * top_drop / volts:.3f}% + own {100 * own / volts:.3f}% "
                  f"= {total:.3f}% at peak load, {PEAK_SCALE * total:.3f}% at {PEAK_SCALE:g} times, at most {HIERARCHY_PCT:g}%")
            if PEAK_SCALE * total > HIERARCHY_PCT:
                missed.append(f"{name} {rail}")
            x, y, orient = placed[name]
            shifted = [(cell, cx, cy, drop + top_drop) for cell, cx, cy, drop in rows_of["pae_port", rail]]
            block += place(shifted, port_die, (x, y), orient)
        written = maps("block", block, rail, HIERARCHY_PCT / PEAK_SCALE)
        print(f"{TOOL}: block    {rail} map of both levels {written} scaled to {HIERARCHY_PCT / PEAK_SCALE:g}%")

    if missed:
        print(f"{TOOL}: FAIL, drop over {HIERARCHY_PCT:g}% at {PEAK_SCALE:g} times peak load: {', '.join(missed)}")
        sys.exit(1)
    print(f"{TOOL}: PASS")


main()
