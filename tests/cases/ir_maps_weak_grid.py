#!/usr/bin/env python3
# The partition's voltage files with every cell 30 mV further from its rail,
# as if the partition's grid reached its straps through a poor via array.
# With the top's own drop added, the IR map script must report the limit of
# the hierarchy missed.
import csv
import sys
from pathlib import Path

ADDED_VOLTS = 0.030

source, target = Path(sys.argv[1]), Path(sys.argv[2])
for rail, sign in (("VDD", -1), ("VSS", 1)):
    with open(source / f"{rail}.voltage.csv", newline="") as stream:
        reader = csv.DictReader(stream)
        rows = list(reader)
        fields = reader.fieldnames
    if not rows:
        sys.exit(f"{source / rail}.voltage.csv holds no row")
    for row in rows:
        row["Voltage"] = f"{float(row['Voltage']) + sign * ADDED_VOLTS:.6f}"
    with open(target / f"{rail}.voltage.csv", "w", newline="") as stream:
        writer = csv.DictWriter(stream, fields)
        writer.writeheader()
        writer.writerows(rows)
print(f"{target}: every cell {1e3 * ADDED_VOLTS:g} mV further from its rail")
