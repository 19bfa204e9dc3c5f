import os
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan import Floorplan  # noqa: E402

tech = Tech()
design = Design(tech)
design.readDb(os.environ["SOURCES_ODB"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# centres of the M9 straps of each rail, as pdngen built them
straps = {}
for net in ("VDD", "VSS"):
    centres = set()
    for swire in block.findNet(net).getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer()
            if layer is not None and layer.getName() == "M9":
                centres.add(round((box.xMin() + box.xMax()) / 2 / dbu, 4))
    straps[net] = sorted(centres)

plan = Floorplan(os.environ["SOURCES_LEF"])
for net, points in plan.sources(straps).items():
    if not points:
        sys.exit(f"sources: no M9 strap of {net} under its pads")
    print(f"sources.{net} = [" + ", ".join(f'["{p[0]}", {p[1]}, {p[2]}]' for p in points) + "]")
