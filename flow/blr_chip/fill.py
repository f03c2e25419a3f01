import os
import pathlib

import pya

# Run as: klayout -n sg13g2 -zz -r fill.py -rd output=OUT.gds -rd core_outline='X0 Y0 X1 Y1' IN.gds
# The kit's fill macros work on the active cell view, so the input is loaded as one.
layout = pya.CellView.active().layout()
top = layout.top_cell()
macros = pathlib.Path(os.environ["KLAYOUT_PATH"]) / "tech" / "macros"


def layer(number, datatype):
    return layout.layer(number, datatype)


def um(value):
    return int(round(value / layout.dbu))


# BLOCK OUTLINE
# The block's outline in um comes from the routed database, because an abstract of
# the block streams out as an empty cell without one.
x0, y0, x1, y1 = (float(value) for value in core_outline.split())  # noqa: F821 - set by -rd
block = pya.Box(um(x0), um(y0), um(x1), um(y1))

# While the block has no layout, its outline is marked no-fill on the layers that
# it will bring, and the markers are taken out again after the fill.
core = layout.cell("blr_core")
marked = []
if core is not None and core.is_empty():
    marked = [layer(number, 23) for number in (8, 10, 30, 50, 67, 126)]
    for index in marked:
        top.shapes(index).insert(block)
    print("blr_core has no layout: its outline is marked no-fill")

# FREE RING
# Activ and GatPoly tiles go between the pads and the block, 2 um clear of every
# cell outline and inside the seal ring, which lies within 70 um of the die edge.
# The outlines are taken before the kit's fill adds its own arrays.
inside = pya.Region(top.bbox()).sized(-um(75.0))

outlines = pya.Region(block)
for inst in top.each_inst():
    if inst.cell.name != "sealring":
        outlines.insert(inst.bbox())
free = inside - outlines.sized(um(2.0))

# METAL FILL
# The kit's fill for Metal1 to Metal5, TopMetal1 and TopMetal2 keeps its own spacing
# rules to every shape in the chip.
for area in ("Metal", "TopMetal"):
    print(f"kit fill {area}")
    pya.Macro(str(macros / f"sg13g2_filler_{area}.lym")).run()

for index in marked:
    top.shapes(index).clear()

# ACTIV AND GATPOLY FILL
# The kit's own Activ fill runs for far too long on a chip. One tile holds a 4.6 um
# Activ square and a 4.6 x 1.4 um GatPoly bar 1.1 um above it, and tiles stand
# 1.0 um apart in x, which gives 46 % Activ and 14 % GatPoly.
tile = layout.create_cell("blr_fill_feol")
tile.shapes(layer(1, 22)).insert(pya.Box(um(0.5), um(0.55), um(5.1), um(5.15)))
tile.shapes(layer(5, 22)).insert(pya.Box(um(0.5), um(6.25), um(5.1), um(7.65)))
tile_box = pya.Box(0, 0, um(5.6), um(8.2))
top.fill_region(free, tile.cell_index(), tile_box, None)
print(f"Activ and GatPoly tiles in {free.area() * layout.dbu ** 2:.0f} um2 of free ring")

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)  # noqa: F821 - set by -rd
