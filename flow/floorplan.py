"""Floorplan of pae_port, written as Tcl for the flow.

Run under openroad -python on the synthesized database. The core is sized
from the synthesized cell area, and size.mk, macros.tcl and pins.tcl are
written to the output folder.
"""

import argparse
import math
import os

import odb

TARGET_UTILIZATION = 0.53
CELL_GROWTH = 1.17
CORE_MARGIN = 1.08
WIDTH_STEP = 0.432
HEIGHT_STEP = 2.16

# the specification's die area limit of pae_port
DIE_AREA_LIMIT = 30310.0

HOLD_BUFFERS_PER_INPUT = 5
HOLD_BUFFER = "BUFx2_ASAP7_75t_L"
KEEPOUT_FILL = 0.6
KEEPOUT_DENSITY = 20
MIN_KEEPOUT = 4.0

PIN_LAYER = "M5"
PIN_TRACK_OFFSET = 0.012
PIN_TRACK_PITCH = 0.048
PIN_GAP = 1.0

# The SRAM pins sit on M4 at 0.012 um past a multiple of 0.048 um from the
# macro's origin, and the M4 tracks at 0.012 um past a multiple of 0.048 um
# from the die's. A macro whose origin is off that grid has no pin on a track.
SRAM_Y_STEP = 0.048

# An SRAM's lowest pin lies 0.012 um above its edge, so a macro stacked
# directly on another leaves its rdata[0] wire too close to the obstruction
# below (M4 spacing at the router). Two M4 pitches apart, with no room for a
# row between them.
STACK_GAP = 0.096

# role, master, instance pattern, column (west stack south to north, east stack south to north)
SRAMS = [
    ("sa_table", "fakeram7_128x64", "*sa_table*", "west"),
    ("replay", "fakeram7_128x64", "*replay*", "west"),
    ("msg_buf", "fakeram_256x128", "*msg_buf*", "west"),
    ("mid_outer", "fakeram7_64x256", "*mid_outer*", "east"),
    ("mid_inner", "fakeram7_64x256", "*mid_inner*", "east"),
]


def round_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap(value, step):
    return round(value / step) * step


def master_size(db, name):
    master = db.findMaster(name)
    if master is None:
        raise SystemExit(f"floorplan: master {name} is not in the database")
    units = master.getLib().getTech().getDbUnitsPerMicron()
    return master.getWidth() / units, master.getHeight() / units


def master_inputs(db, name):
    master = db.findMaster(name)
    return sum(1 for term in master.getMTerms()
               if term.getIoType() == "INPUT" and term.getSigType() == "SIGNAL")


def cell_area(block):
    units = block.getDbUnitsPerMicron()
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        area += master.getWidth() * master.getHeight() / units / units
    return area


def partition_plan(db, block):
    sizes = {role: master_size(db, master) for role, master, _, _ in SRAMS}
    macro_area = sum(width * height for width, height in sizes.values())
    cells = cell_area(block)
    core_area = (macro_area + CELL_GROWTH * cells) / TARGET_UTILIZATION

    west_height = sum(sizes[role][1] for role, _, _, column in SRAMS if column == "west")
    east_height = sum(sizes[role][1] for role, _, _, column in SRAMS if column == "east")
    side = math.sqrt(core_area)
    width = round_up(side, WIDTH_STEP)
    height = round_up(max(side, west_height + 2.0, east_height + 2.0), HEIGHT_STEP)

    # The square estimate ignores the macro stacks' extra height, so the
    # width is taken back a step at a time until the die meets the limit.
    while (width + 2 * CORE_MARGIN) * (height + 2 * CORE_MARGIN) > DIE_AREA_LIMIT:
        width -= WIDTH_STEP
    if width * height < macro_area + cells:
        raise SystemExit(f"floorplan: {macro_area + cells:.1f} um2 of macros and cells do not fit "
                         f"a core of {width:.3f} x {height:.3f} um within the die area limit")

    # keep-out band on each pin edge for the hold buffers
    buffer_width, buffer_height = master_size(db, HOLD_BUFFER)
    keepout = {}
    for role, master, _, _ in SRAMS:
        edge = sizes[role][1]
        needed = HOLD_BUFFERS_PER_INPUT * master_inputs(db, master) * buffer_width * buffer_height
        keepout[role] = max(MIN_KEEPOUT, round_up(needed / edge / KEEPOUT_FILL, 0.054))

    left = CORE_MARGIN
    bottom = CORE_MARGIN
    right = left + width
    top = bottom + height
    macros = []
    stack = {"west": bottom, "east": bottom}
    for role, master, pattern, column in SRAMS:
        macro_width, macro_height = sizes[role]
        y = round_up(stack[column], SRAM_Y_STEP)
        stack[column] = y + macro_height + STACK_GAP
        if column == "west":
            x = left
            orientation = "MY"
            band = (x + macro_width, y, x + macro_width + keepout[role], y + macro_height)
        else:
            x = right - macro_width
            orientation = "R0"
            band = (x - keepout[role], y, x, y + macro_height)
        macros.append(dict(role=role, master=master, pattern=pattern, column=column, x=x, y=y,
                           width=macro_width, height=macro_height,
                           orientation=orientation, band=band))

    return dict(cells=cells, macro_area=macro_area, core_area=core_area,
                width=width, height=height, left=left, bottom=bottom,
                right=right, top=top, macros=macros, keepout=keepout)


def write_size(plan, folder):
    die = (0, 0, plan["right"] + CORE_MARGIN, plan["top"] + CORE_MARGIN)
    core = (plan["left"], plan["bottom"], plan["right"], plan["top"])
    with open(os.path.join(folder, "size.mk"), "w") as out:
        out.write(f"# cells {plan['cells']:.1f} um2, macros {plan['macro_area']:.1f} um2, "
                  f"core {plan['width']:.3f} x {plan['height']:.3f} um, "
                  f"utilization {(plan['macro_area'] + plan['cells']) / plan['width'] / plan['height']:.3f} at synthesis\n")
        out.write("export DIE_AREA = %s\n" % " ".join(f"{value:.3f}" for value in die))
        out.write("export CORE_AREA = %s\n" % " ".join(f"{value:.3f}" for value in core))


def write_macros(plan, folder):
    lines = [
        "proc sram_instance {master pattern} {",
        "  set found {}",
        "  foreach inst [[ord::get_db_block] getInsts] {",
        "    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {",
        "      lappend found [$inst getName]",
        "    }",
        "  }",
        "  if {[llength $found] != 1} {",
        "    error \"floorplan: [llength $found] instances of $master match $pattern\"",
        "  }",
        "  return [lindex $found 0]",
        "}",
        "",
    ]
    for column, label in (("west", "west stack, pins facing east"),
                          ("east", "east stack, pins facing west")):
        lines.append(f"# {label}")
        for macro in [m for m in plan["macros"] if m["column"] == column]:
            lines.append(f"set {macro['role']} [sram_instance {macro['master']} {macro['pattern']}]")
            lines.append(
                f"place_macro -macro_name ${macro['role']} -location {{{macro['x']:.3f} {macro['y']:.3f}}} "
                f"-orientation {macro['orientation']} -exact")
        lines.append("")

    lines.append("# The band on each pin edge is kept at low density in placement, so")
    lines.append("# that the hold buffers of the SRAM inputs find room there after the tree.")
    lines.append("set block [ord::get_db_block]")
    lines.append("set units [$block getDbUnitsPerMicron]")
    for macro in plan["macros"]:
        x1, y1, x2, y2 = macro["band"]
        lines.append(
            "set keepout [odb::dbBlockage_create $block "
            + " ".join(f"[expr {{round({value:.3f} * $units)}}]" for value in (x1, y1, x2, y2))
            + "]")
        lines.append(f"$keepout setMaxDensity {KEEPOUT_DENSITY}")
    lines.append("")
    lines.append("foreach inst [$block getInsts] {")
    lines.append("  if {[[$inst getMaster] isBlock]} {")
    lines.append("    $inst setPlacementStatus FIRM")
    lines.append("  }")
    lines.append("}")
    with open(os.path.join(folder, "macros.tcl"), "w") as out:
        out.write("\n".join(lines) + "\n")


def write_pins(plan, folder):
    die_top = plan["top"] + CORE_MARGIN
    middle = snap((plan["left"] + plan["right"]) / 2 - PIN_TRACK_OFFSET, PIN_TRACK_PITCH) + PIN_TRACK_OFFSET
    west_macro = max(m["band"][2] for m in plan["macros"] if m["column"] == "west")
    east_macro = min(m["band"][0] for m in plan["macros"] if m["column"] == "east")
    north_west = (plan["left"] + PIN_GAP, middle - PIN_GAP)
    north_east = (middle + PIN_GAP, plan["right"] - PIN_GAP)
    south_west = (west_macro + PIN_GAP, middle - PIN_GAP)
    south_east = (middle + PIN_GAP, east_macro - PIN_GAP)

    text = f"""proc edge_ports {{patterns}} {{
  set ports {{}}
  foreach pattern $patterns {{
    set matched {{}}
    foreach port [get_ports $pattern] {{
      lappend matched [get_full_name $port]
    }}
    set matched [lsort -dictionary $matched]
    if {{![llength $matched]}} {{
      error "floorplan: no port matches $pattern"
    }}
    lappend ports {{*}}$matched
  }}
  return $ports
}}

# Pins are spread evenly over a stretch of one edge, each on a track.
proc place_edge_pins {{ports y from to}} {{
  set count [llength $ports]
  set step [expr {{($to - $from) / max($count - 1, 1)}}]
  if {{$step < 2 * {PIN_TRACK_PITCH}}} {{
    error "floorplan: $count pins do not fit between $from and $to"
  }}
  set index 0
  foreach port $ports {{
    set x [expr {{$from + $index * $step}}]
    set x [expr {{round(($x - {PIN_TRACK_OFFSET}) / {PIN_TRACK_PITCH}) * {PIN_TRACK_PITCH} + {PIN_TRACK_OFFSET}}}]
    place_pin -pin_name $port -layer {PIN_LAYER} -location [list $x $y] -pin_size {{0.024 0.4}} -force_to_die_boundary
    incr index
  }}
}}

# transmit streams, north edge west half
set transmit [edge_ports {{txi_valid txi_ready txi_sop txi_eop txi_empty* txi_data* txo_valid txo_ready txo_sop txo_eop txo_empty* txo_status* txo_data*}}]
place_edge_pins $transmit {die_top:.3f} {north_west[0]:.3f} {north_west[1]:.3f}

# receive streams, north edge east half
set receive [edge_ports {{rxi_valid rxi_ready rxi_sop rxi_eop rxi_empty* rxi_data* rxo_valid rxo_ready rxo_sop rxo_eop rxo_empty* rxo_verdict* rxo_data*}}]
place_edge_pins $receive {die_top:.3f} {north_east[0]:.3f} {north_east[1]:.3f}

# configuration, reset and scan inputs, south edge west of the clock
set inner_west [edge_ports {{scan_in* scan_en test_mode core_rst_n cfg_valid cfg_cmd* cfg_index* cfg_addr* cfg_switch cfg_data*}}]
place_edge_pins $inner_west 0 {south_west[0]:.3f} {south_west[1]:.3f}

# status and scan outputs, south edge east of the clock
set inner_east [edge_ports {{sts_busy sts_rvalid sts_tx_old sts_rdata* scan_out*}}]
place_edge_pins $inner_east 0 {south_east[0]:.3f} {south_east[1]:.3f}

# clock at the centre of the inner edge
place_pin -pin_name core_clk -layer {PIN_LAYER} -location {{{middle:.3f} 0}} -pin_size {{0.024 0.4}} -force_to_die_boundary
"""
    with open(os.path.join(folder, "pins.tcl"), "w") as out:
        out.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", help="synthesized database")
    parser.add_argument("folder", help="output folder")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    os.makedirs(args.folder, exist_ok=True)

    plan = partition_plan(db, block)
    write_size(plan, args.folder)
    write_macros(plan, args.folder)
    write_pins(plan, args.folder)
    print(f"floorplan: cells {plan['cells']:.1f} um2, core {plan['width']:.3f} x {plan['height']:.3f} um, "
          f"keep-outs " + " ".join(f"{role} {band:.2f}" for role, band in plan["keepout"].items()))


main()
