"""Hold a placed partition to its floorplan and scan targets."""

import re
import sys

import odb

UTILIZATION = (0.48, 0.58)
SRAM_ORIENTATIONS = {"west": "MY", "east": "R0"}
SRAM_COUNT = 5
KEEPOUT_WIDTH = 4.0
KEEPOUT_DENSITY = 0.25
CLOCK_CENTRE = 1.0
TOP_LAYER = {"pae_port": "M6", "pae_top": "M7"}
STREAM = re.compile(r"^(txi|txo|rxi|rxo)_")
INNER = re.compile(r"^(cfg_|sts_|scan_|core_rst_n$|test_mode$|core_clk$)")
SYNCHRONIZER = "sync_q"

faults = []


def fault(text):
    faults.append(text)
    print(f"check_floorplan: {text}")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def layer_number(tech, name):
    layer = tech.findLayer(name)
    return layer.getRoutingLevel() if layer else None


def config_value(config, name):
    for line in open(config):
        match = re.match(rf"\s*export\s+{name}\s*[:?]?=\s*(\S+)", line)
        if match:
            return match.group(1)
    return None


def check_utilization(block):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    utilization = area / core_area
    print(f"check_floorplan: utilization {utilization:.3f} of {core_area:.1f} um2")
    if not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
        fault(f"utilization {utilization:.3f} is outside {UTILIZATION[0]} to {UTILIZATION[1]}")


def check_macros(block):
    core = block.getCoreArea()
    middle = (core.xMin() + core.xMax()) / 2
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if len(macros) != SRAM_COUNT:
        fault(f"{len(macros)} macros, expected {SRAM_COUNT}")

    for macro in macros:
        name = macro.getName()
        box = macro.getBBox()
        column = "west" if (box.xMin() + box.xMax()) / 2 < middle else "east"
        if macro.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fault(f"{name} is {macro.getPlacementStatus()}, not fixed")
        if macro.getOrient() != SRAM_ORIENTATIONS[column]:
            fault(f"{name} stands in the {column} stack as {macro.getOrient()}, "
                  f"not {SRAM_ORIENTATIONS[column]} with pins toward the middle")
        if column == "west" and box.xMin() != core.xMin():
            fault(f"{name} is not flush with the west core edge")
        if column == "east" and box.xMax() != core.xMax():
            fault(f"{name} is not flush with the east core edge")
        if box.xMin() < core.xMin() or box.xMax() > core.xMax() or box.yMin() < core.yMin() or box.yMax() > core.yMax():
            fault(f"{name} is outside the core")
        for other in macros:
            other_box = other.getBBox()
            if other.getName() > name and \
                    min(box.xMax(), other_box.xMax()) > max(box.xMin(), other_box.xMin()) and \
                    min(box.yMax(), other_box.yMax()) > max(box.yMin(), other_box.yMin()):
                fault(f"{name} overlaps {other.getName()}")

        check_pin_tracks(block, macro)

        band_width = round(KEEPOUT_WIDTH * block.getDbUnitsPerMicron())
        if column == "west":
            band = (box.xMax(), box.yMin(), box.xMax() + band_width, box.yMax())
        else:
            band = (box.xMin() - band_width, box.yMin(), box.xMin(), box.yMax())
        density = cell_density(block, band)
        print(f"check_floorplan: {name} {macro.getOrient()}, pin band at {density:.0%}")
        if density > KEEPOUT_DENSITY:
            fault(f"{name} has cells at {density:.0%} of the {KEEPOUT_WIDTH} um band on its pin edge, "
                  f"above {KEEPOUT_DENSITY:.0%}")


def check_pin_tracks(block, macro):
    # every signal pin on a horizontal layer must hold one of its tracks
    tracks = {}
    for grid in block.getTrackGrids():
        layer = grid.getTechLayer()
        if layer.getDirection() == "HORIZONTAL" and grid.getNumGridPatternsY() == 1:
            tracks[layer.getName()] = grid.getGridPatternY(0)
    off = []
    for iterm in macro.getITerms():
        if iterm.getSigType() != "SIGNAL":
            continue
        for mpin in iterm.getMTerm().getMPins():
            for geometry in mpin.getGeometry():
                layer = geometry.getTechLayer()
                if layer is None or layer.getName() not in tracks:
                    continue
                origin, count, step = tracks[layer.getName()]
                corners = [odb.Point(geometry.xMin(), geometry.yMin()), odb.Point(geometry.xMax(), geometry.yMax())]
                for corner in corners:
                    macro.getTransform().apply(corner)
                low = min(corner.y() for corner in corners)
                high = max(corner.y() for corner in corners)
                first = -(-(low - origin) // step)
                if origin + first * step > high:
                    off.append(iterm.getMTerm().getName())
    if off:
        fault(f"{macro.getName()} has {len(off)} pins off the routing tracks, e.g. {off[0]}")


def cell_density(block, band):
    x1, y1, x2, y2 = band
    area = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        dx = min(box.xMax(), x2) - max(box.xMin(), x1)
        dy = min(box.yMax(), y2) - max(box.yMin(), y1)
        if dx > 0 and dy > 0:
            area += dx * dy
    return area / ((x2 - x1) * (y2 - y1))


def pin_boxes(bterm):
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            yield box


def check_pins(block, top_layer):
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2
    tech = block.getDataBase().getTech()
    limit = layer_number(tech, top_layer)
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = list(pin_boxes(bterm))
        if not boxes:
            fault(f"pin {name} is not placed")
            continue
        box = boxes[0]
        x = (box.xMin() + box.xMax()) / 2
        if box.getTechLayer().getRoutingLevel() > limit:
            fault(f"pin {name} is on {box.getTechLayer().getName()}, above {top_layer}")
        if STREAM.match(name):
            if box.yMax() != die.yMax():
                fault(f"stream pin {name} is not on the north edge")
            transmit = name.startswith("tx")
            if transmit and x >= middle or not transmit and x <= middle:
                fault(f"stream pin {name} is in the wrong half of the north edge")
        elif INNER.match(name):
            if box.yMin() != die.yMin():
                fault(f"pin {name} is not on the south edge")
            if name == "core_clk" and abs(x - middle) > CLOCK_CENTRE * block.getDbUnitsPerMicron():
                fault(f"core_clk is {microns(block, abs(x - middle)):.2f} um from the centre of the south edge")
        else:
            fault(f"pin {name} belongs to no pin group")


def check_scan(block):
    scan_enable = block.findNet("scan_en")
    flops = 0
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not master.startswith(("DFF", "SDF")):
            continue
        name = inst.getName()
        if SYNCHRONIZER in name:
            continue
        flops += 1
        if not master.startswith("SDFH"):
            fault(f"flop {name} is {master}, not a scan flop")
            continue
        if not reaches(inst.findITerm("SE").getNet(), scan_enable):
            fault(f"scan flop {name} has its enable off scan_en")
        if inst.findITerm("SI").getNet() is None:
            fault(f"scan flop {name} has no scan input")
    print(f"check_floorplan: {flops} scan flops")
    for direction in ("scan_in", "scan_out"):
        for bit in range(8):
            if block.findBTerm(f"{direction}[{bit}]") is None:
                fault(f"no port {direction}[{bit}]")
    if not faults:
        check_chains(block, flops)


def reaches(net, source):
    """Whether a net is the source net or is driven from it through buffers."""
    for _ in range(32):
        if net is None:
            return False
        if net == source:
            return True
        driver = net_driver(net)
        if driver is None or not driver.getInst().getMaster().getName().startswith(("BUF", "HB")):
            return False
        net = driver.getInst().findITerm("A").getNet()
    return False


def net_driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def chain_source(net):
    """The scan flop or input port behind a net, through buffers."""
    for _ in range(32):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = net_driver(net)
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("SDFH") and driver.getMTerm().getName() == "QN":
            return inst
        if not master.startswith(("BUF", "HB")):
            return None
        net = inst.findITerm("A").getNet()
    return None


def check_chains(block, flops):
    # each chain is walked back from its output port to its input port
    seen = set()
    lengths = []
    for bit in range(8):
        source = chain_source(block.findBTerm(f"scan_out[{bit}]").getNet())
        length = 0
        while source is not None and not isinstance(source, str):
            name = source.getName()
            if name in seen:
                fault(f"chain {bit} passes {name} twice")
                return
            seen.add(name)
            length += 1
            source = chain_source(source.findITerm("SI").getNet())
        if source != f"scan_in[{bit}]":
            fault(f"chain {bit} does not reach scan_in[{bit}] (stops at {source}, {length} flops)")
            continue
        lengths.append(length)
    print(f"check_floorplan: chain lengths {lengths}")
    if len(seen) != flops:
        fault(f"chains hold {len(seen)} of {flops} scan flops")
    if lengths and max(lengths) - min(lengths) > 1:
        fault(f"chain lengths differ by {max(lengths) - min(lengths)}")


def check_layers(block, config, top_layer):
    tech = block.getDataBase().getTech()
    limit = layer_number(tech, top_layer)
    setting = config_value(config, "MAX_ROUTING_LAYER")
    if setting != top_layer:
        fault(f"MAX_ROUTING_LAYER is {setting}, not {top_layer}")
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer()
                if wire.isVia():
                    continue
                if layer.getRoutingLevel() > limit:
                    fault(f"supply {net.getName()} has a wire on {layer.getName()}, above {top_layer}")
                    return


def main():
    level, database, config = sys.argv[1:4]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()

    check_utilization(block)
    check_macros(block)
    check_pins(block, TOP_LAYER[level])
    check_scan(block)
    check_layers(block, config, TOP_LAYER[level])

    if faults:
        print(f"check_floorplan: FAIL, {len(faults)} faults")
        sys.exit(1)
    print("check_floorplan: PASS")


main()
