# M8 and M9 carry only the grid and have no resistance in the platform, which
# stops the drop analysis (PSM-0021). Values from the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
