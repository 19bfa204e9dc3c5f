import sys

import klayout.db as db

variant, source, out = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
partition = layout.cell("pae_port")

# one metal shape of the partition taken out, which the comparison must see
if variant == "changed-partition":
    for index in layout.layer_indexes():
        shapes = partition.shapes(index)
        if shapes.size():
            shapes.erase(next(iter(shapes.each())))
            break

# the partition's layout left out of the top, as a top built on placed views has it
elif variant == "empty-top":
    partition.prune_subcells()
    partition.clear()

else:
    sys.exit(f"unknown variant {variant}")
layout.write(out)
