import hashlib
import shutil
import sys

import klayout.db as db

partition_gds, top_gds, out_dir, facts_path = sys.argv[1:5]
partition_name = "pae_port"
top_name = "pae_top"


def cell_digest(layout, cell):
    digest = hashlib.sha256()
    layers = sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer, layout.get_info(index).datatype))
    for index in layers:
        shapes = sorted(str(shape) for shape in cell.shapes(index).each())
        if not shapes:
            continue
        info = layout.get_info(index)
        digest.update(f"layer {info.layer}/{info.datatype} {len(shapes)}\n".encode())
        for shape in shapes:
            digest.update(shape.encode() + b"\n")
    placements = []
    for inst in cell.each_inst():
        text = f"{layout.cell(inst.cell_index).name} {inst.dcplx_trans}"
        if inst.is_regular_array():
            text += f" array {inst.da} {inst.na} {inst.db} {inst.nb}"
        placements.append(text)
    for text in sorted(placements):
        digest.update(text.encode() + b"\n")
    return digest.hexdigest(), len(placements)


def load(path, top):
    layout = db.Layout()
    layout.read(path)
    names = [cell.name for cell in layout.top_cells()]
    if names != [top]:
        sys.exit(f"gds: {path} has top cells {names}, expected {top}")
    return layout


def black_boxes(layout, path):
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    unknown = [name for name in empty if not name.startswith("fakeram")]
    if unknown:
        sys.exit(f"gds: {path} has cells without layout besides the SRAMs: {' '.join(unknown)}")
    return empty


def placed(layout, parent, child):
    child_index = layout.cell(child).cell_index()
    return sum(1 for inst in layout.cell(parent).each_inst() if inst.cell_index == child_index)


facts = []

# partition
partition = load(partition_gds, partition_name)
partition_digest, partition_placements = cell_digest(partition, partition.cell(partition_name))
partition_boxes = black_boxes(partition, partition_gds)
shutil.copyfile(partition_gds, f"{out_dir}/{partition_name}.gds")
counts = ", ".join(f"{name} x{placed(partition, partition_name, name)}" for name in partition_boxes)
facts.append(f"{partition_name}.gds: top cell {partition_name}, {partition.cells()} cells, "
              f"{partition_placements} placements in {partition_name}, layout digest {partition_digest[:16]}")
facts.append(f"{partition_name}.gds: SRAM cells without layout, kept as named black boxes: {counts}")

# top, with the partition's layout merged in where it is missing
top = load(top_gds, top_name)
if not top.has_cell(partition_name):
    sys.exit(f"gds: {top_gds} has no cell {partition_name}")
merged = top.cell(partition_name).is_empty()
if merged:
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    top.read(partition_gds, options)
top_digest, _ = cell_digest(top, top.cell(partition_name))
if top_digest != partition_digest:
    sys.exit(f"gds: the {partition_name} layout in {top_gds} differs from {partition_gds} "
             f"(digest {top_digest[:16]} against {partition_digest[:16]})")
top_boxes = black_boxes(top, top_gds)
if merged:
    top.write(f"{out_dir}/{top_name}.gds")
else:
    shutil.copyfile(top_gds, f"{out_dir}/{top_name}.gds")
how = "merged in from" if merged else "already in the top's GDS and identical to"
facts.append(f"{top_name}.gds: top cell {top_name}, {placed(top, top_name, partition_name)} placements of "
             f"{partition_name}, whose layout is {how} {partition_name}.gds (digest {top_digest[:16]})")
facts.append(f"{top_name}.gds: SRAM cells without layout, kept as named black boxes: {' '.join(top_boxes)}")

with open(facts_path, "w") as out:
    out.write("\n".join(facts) + "\n")
print("\n".join(f"gds: {line}" for line in facts))
