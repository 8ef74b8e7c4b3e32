# GDS from a routed DEF

import sys

import pya

# Read the cells' and macros' layouts into one library
# A cell keeps the layout read first: a block's own layout holds copies of the kit's cells, which
# would otherwise come out a second time under new names.
library = pya.Layout()
for path in gds_files.split():
    read_options = pya.LoadLayoutOptions()
    read_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    library.read(path, read_options)
    print(f"stream: cells from {path}")

# Read the DEF with the cells' layouts in place of their LEF views
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = lef_files.split()
config.read_lef_with_def = False
config.macro_layouts = [library]
config.dbu = 0.001
layout = pya.Layout()
layout.read(input_def, options)
top = layout.top_cell()
print(f"stream: read {input_def} as {top.name}")

# Refuse any instance whose cell has no layout, but for black boxes named in allow_empty
black_boxes = set(globals().get("allow_empty", "").split())
empty = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()
                if layout.cell(instance.cell_index).bbox().empty()} - black_boxes)
# KLayout ends with status 0 on sys.exit with a message, so the message is printed and the
# status given apart.
if empty:
    print(f"stream: no layout for {', '.join(empty)}")
    sys.exit(1)

# Write without timestamps, so that the same DEF gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(output_gds, save)
print(f"stream: wrote {output_gds}")
