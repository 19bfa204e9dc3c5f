#!/usr/bin/env python3
# The workload run's output with its peak window ended at 3,000 ns, about
# 300 cycles before the key switch under load. The activity script must then
# find no key switch inside the window.
import re
import sys
from pathlib import Path

END_NS = 3000.0

source, target = Path(sys.argv[1]), Path(sys.argv[2])
text, count = re.subn(r"^FIGURE peak_end_ns [\d.]+$", f"FIGURE peak_end_ns {END_NS:.3f}", source.read_text(),
                      flags=re.MULTILINE)
if count != 1:
    sys.exit(f"{source} has {count} lines FIGURE peak_end_ns, not one")
target.write_text(text)
print(f"{target}: peak window ends at {END_NS:g} ns")
