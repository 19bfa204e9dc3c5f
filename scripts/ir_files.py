import gzip
import math
import os
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def stop(tool, text):
    print(f"{tool}: cannot run, {text}")
    sys.exit(2)


def levels(parser):
    # sign-off's outputs and limits of both levels, and the supply from the power corner
    parser.add_argument("--port", type=Path, required=True, help="sign-off output folder of pae_port")
    parser.add_argument("--top", type=Path, required=True, help="sign-off output folder of pae_top")
    parser.add_argument("--port-limits", type=Path, required=True)
    parser.add_argument("--top-limits", type=Path, required=True)
    parser.add_argument("--liberty", type=Path, required=True, help="a Liberty file of the power corner")


def shown(path):
    # paths inside the repository are printed relative to it
    text = os.path.relpath(path, ROOT)
    return text if not text.startswith("..") else str(path)


def supply(tool, liberty):
    opener = gzip.open if liberty.suffix == ".gz" else open
    try:
        with opener(liberty, "rt", errors="replace") as stream:
            for line in stream:
                match = re.search(r"\bnom_voltage\s*:\s*([\d.]+)", line)
                if match:
                    return float(match.group(1))
    except OSError as error:
        stop(tool, f"{liberty} cannot be read ({error})")
    stop(tool, f"{liberty} states no nom_voltage")


def limit(tool, path):
    try:
        return tomllib.loads(path.read_text())["limits"]["ir_drop_pct"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        stop(tool, f"{path} gives no limits.ir_drop_pct ({error})")


def voltages(tool, path, rail, volts):
    # every line of sign-off's voltage file, as (instance, x, y, drop in volts)
    rows = []
    try:
        with open(path) as stream:
            header = stream.readline().rstrip("\r\n").split(",")
            if header != HEADER:
                stop(tool, f"{shown(path)} line 1 is not the voltage file's header: {','.join(header)}")
            for number, line in enumerate(stream, 2):
                fields = line.rstrip("\r\n").split(",")
                try:
                    if len(fields) != len(HEADER) or fields[1] != rail or not fields[0]:
                        raise ValueError
                    x, y, voltage = float(fields[3]), float(fields[4]), float(fields[5])
                    if not all(map(math.isfinite, (x, y, voltage))):
                        raise ValueError
                except ValueError:
                    stop(tool, f"{shown(path)} line {number} cannot be read: {line.rstrip()[:120]}")
                drop = volts - voltage if rail == "VDD" else voltage
                rows.append((fields[0].replace("\\", ""), x, y, drop))
    except OSError as error:
        stop(tool, f"{shown(path)} cannot be read ({error.strerror})")
    if not rows:
        stop(tool, f"{shown(path)} holds no instance")
    return rows
