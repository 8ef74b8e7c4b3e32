# GDS from a routed DEF

import sys

import pya

# Read the cells' and macros' layouts
libraries = []
for path in gds_files.split():
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
    print(f"stream: cells from {path}")

# Read the DEF with the cells' layouts in place of their LEF views
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = lef_files.split()
config.read_lef_with_def = False
config.macro_layouts = libraries
config.dbu = 0.001
layout = pya.Layout()
layout.read(input_def, options)
top = layout.top_cell()
print(f"stream: read {input_def} as {top.name}")

# Refuse any instance whose cell has no layout
empty = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()
                if layout.cell(instance.cell_index).bbox().empty()})
if empty:
    sys.exit(f"stream: no layout for {', '.join(empty)}")

# Write without timestamps, so that the same DEF gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(output_gds, save)
print(f"stream: wrote {output_gds}")
