#!/usr/bin/env python3
# Two damaged copies of sign-off's IR outputs. In the first, the top's VDD
# voltage file stops in the middle of a line, as a write cut short by a full
# disk would leave it. In the second, the partition's folder has lost its VSS
# voltage file. The table script must refuse both.
import os
import sys
from pathlib import Path

CUT_LINE = 5000

top, port, target = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])

cut = target / "cut_top" / "ir"
cut.mkdir(parents=True, exist_ok=True)
lines = (top / "ir" / "VDD.voltage.csv").read_text().splitlines(keepends=True)
if len(lines) <= CUT_LINE:
    sys.exit(f"{top}/ir/VDD.voltage.csv has {len(lines)} lines, fewer than {CUT_LINE + 1}")
(cut / "VDD.voltage.csv").write_text("".join(lines[:CUT_LINE - 1]) + lines[CUT_LINE - 1][:20])
print(f"{cut}/VDD.voltage.csv: cut after line {CUT_LINE - 1} and 20 characters of line {CUT_LINE}")

lost = target / "no_vss_port" / "ir"
lost.mkdir(parents=True, exist_ok=True)
for name in ("VSS.voltage.csv", "VDD.voltage.csv"):
    (lost / name).unlink(missing_ok=True)
os.symlink((port / "ir" / "VDD.voltage.csv").resolve(), lost / "VDD.voltage.csv")
print(f"{lost}: VDD.voltage.csv alone")
