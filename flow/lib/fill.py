# Density fill in the top cell

import re
import time

import pya

# Fill layers as GDS layer numbers, each drawn on the kit's filler datatype
FILLER = 22
NOFILL = 23
SLIT = 24
ACTIV, GATPOLY, CONT, NWELL, TRANS, EDGESEAL = 1, 5, 6, 31, 26, 39
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
UM = 1000


def region_of(layout, cell, layer, datatype):
    """Every shape of a layer below a cell, flat."""
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(cell.begin_shapes_rec(index))


def fill(area, pitch, shapes, top, layout):
    """Draw tiles of one pitch wherever a whole tile fits in the area, on a grid from the origin.
    shapes are {layer: box} within the tile. Returns the drawn area of each layer in um2."""
    tile = layout.create_cell("fill_tile")
    for layer, box in shapes.items():
        tile.shapes(layout.layer(layer, FILLER)).insert(box)
    holder = layout.create_cell("fill_holder")
    holder.fill_region(area, tile.cell_index(), pya.Box(0, 0, pitch, pitch), pya.Point(0, 0))
    # Flattening drops the tile cell, which nothing uses then
    holder.flatten(True)
    drawn = {}
    for layer in shapes:
        index = layout.layer(layer, FILLER)
        drawn[layer] = pya.Region(holder.shapes(index)).area() / UM / UM
        top.shapes(index).insert(holder.shapes(index))
    layout.delete_cell(holder.cell_index())
    return drawn


started = time.time()
layout = pya.Layout()
layout.read(input_gds)
top = layout.top_cell()
print(f"fill: read {input_gds}, top cell {top.name}")

# Fill only inside the seal ring, or inside the die without one
seal = region_of(layout, top, EDGESEAL, 0)
inside = seal.merged().holes() if not seal.is_empty() else pya.Region(top.bbox())
inside.merge()

# Keep all fill off the black boxes, whose own layouts come later
# A black box's cell is empty here, so its outline comes from the SIZE in its LEF. Sign-off draws
# its pins and obstructions when it checks the layout. Instances of cells with edge seal shapes
# are the seal ring, which outlines nothing.
sizes = {}
for path in globals().get("black_box_lefs", "").split():
    with open(path) as lef:
        text = lef.read()
    for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
        sizes[name] = pya.DBox(0, 0, float(width), float(height))
edge_seal = layout.find_layer(EDGESEAL, 0)
kept_off = pya.Region()
outlines = pya.Region()
seal_cells = []
for instance in top.each_inst():
    cell = layout.cell(instance.cell_index)
    if edge_seal is not None and not cell.bbox(edge_seal).empty():
        seal_cells.append(instance)
    elif cell.name in sizes:
        kept_off.insert((instance.dcplx_trans * sizes[cell.name]).to_itype(layout.dbu))
    elif not instance.bbox().empty():
        outlines.insert(instance.bbox())
kept_off = kept_off.sized(int(float(globals().get("black_box_margin", "0")) * UM))
outlines.merge()
print(f"fill: {len(sizes)} black boxes kept clear")

# Collect the seal ring's own diffusion, poly and contacts, which lie outside every outline
seal_front = pya.Region()
for instance in seal_cells:
    cell = layout.cell(instance.cell_index)
    for layer in (ACTIV, GATPOLY, CONT):
        seal_front += region_of(layout, cell, layer, 0).transformed(instance.cplx_trans)

# Fill Activ and GatPoly outside every cell outline
# A GatPoly strip crosses each Activ square with the end cap that rule GFil.j asks, as in the
# kit's own fill. The outlines are widened by the largest distance that the fill keeps to drawn
# diffusion, poly, contacts and wells (GFil.d, GFil.e).
# A metal-only change keeps the base layers of the release before, so its base-layer fill is
# copied from that release's GDS (base_fill) instead of being drawn around the new wiring.
base_fill = globals().get("base_fill", "")
if base_fill:
    base = pya.Layout()
    base.read(base_fill)
    drawn = {}
    for layer in (ACTIV, GATPOLY):
        shapes = region_of(base, base.top_cell(), layer, FILLER)
        if shapes.is_empty():
            raise RuntimeError(f"fill: {base_fill} holds no fill on layer {layer}")
        top.shapes(layout.layer(layer, FILLER)).insert(shapes)
        drawn[layer] = shapes.area() / UM / UM
    print(f"fill: base-layer fill copied from {base_fill}")
else:
    front = inside - outlines.sized(int(1.1 * UM)) - seal_front.sized(int(1.1 * UM)) - kept_off
    for layer in (ACTIV, GATPOLY):
        front -= region_of(layout, top, layer, NOFILL)
    front -= region_of(layout, top, TRANS, 0).sized(int(1.1 * UM))
    front.merge()
    tile = {ACTIV: pya.Box(int(0.6 * UM), int(0.6 * UM), int(4.4 * UM), int(4.4 * UM)),
            GATPOLY: pya.Box(int(0.42 * UM), int(1.5 * UM), int(4.58 * UM), int(3.5 * UM))}
    drawn = fill(front, int(5.0 * UM), tile, top, layout)
print(f"fill: Activ {drawn[ACTIV]:.0f} um2, GatPoly {drawn[GATPOLY]:.0f} um2 outside the cells ({time.time() - started:.0f} s)")

# Fill each lower metal where it leaves room, over cells too
# Fill keeps 0.6 um from drawn metal of its layer, more than rule MFil.c asks, so that it also
# clears the wider spacing of wide lines. Slits and keep-outs of the layer stay empty. Squares of
# 1 um then take the narrower room that the 3 um squares leave, which over the lanes' routing
# kept some 800 um windows under the 25% that rule MFil.h asks.
trans = region_of(layout, top, TRANS, 0).sized(int(1.0 * UM))
large = {"pitch": int(4.4 * UM), "box": pya.Box(int(0.7 * UM), int(0.7 * UM), int(3.7 * UM), int(3.7 * UM)),
         "clear": int(0.6 * UM)}
small = {"pitch": int(1.6 * UM), "box": pya.Box(int(0.3 * UM), int(0.3 * UM), int(1.3 * UM), int(1.3 * UM)),
         "clear": int(0.3 * UM)}
# Metal2 takes larger squares: the 800 um window round the front end, whose own layout comes
# later, read 24.8% with 3 um squares.
wide = {"Metal2": pya.Box(int(0.5 * UM), int(0.5 * UM), int(3.9 * UM), int(3.9 * UM))}
for name, layer in METALS.items():
    large["box"] = wide.get(name, pya.Box(int(0.7 * UM), int(0.7 * UM), int(3.7 * UM), int(3.7 * UM)))
    taken = region_of(layout, top, layer, 0) + region_of(layout, top, layer, 2)
    closed = trans + kept_off + region_of(layout, top, layer, NOFILL) + region_of(layout, top, layer, SLIT)
    total = 0.0
    for pattern in (large, small):
        room = inside - taken.sized(pattern["clear"]) - closed
        room.merge()
        total += fill(room, pattern["pitch"], {layer: pattern["box"]}, top, layout)[layer]
        taken += region_of(layout, top, layer, FILLER)
    print(f"fill: {name} {total:.0f} um2 ({time.time() - started:.0f} s)")

# Write without timestamps, so that the same input gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(output_gds, save)
print(f"fill: wrote {output_gds}")
