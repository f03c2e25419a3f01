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

# FREE AREA
# Activ and GatPoly tiles go wherever no cell stands, inside the seal ring, which
# lies within 70 um of the die edge. Inside the block the outlines of its own
# cells and SRAMs are the keep-out, so the tiles take the macro halos, the
# channels and the margin of the block. Every tile keeps 1.2 um from a cell
# outline, more than any fill spacing rule asks, and 12 um from a bond pad (Pad.d1R). The outlines are taken before the
# kit's fill adds its own arrays. Via cells and the block's metal fill cell
# hold no Activ.
inside = pya.Region(top.bbox()).sized(-um(75.0))


def holds_devices(cell):
    return not (cell.name.startswith("VIA_") or cell.name.endswith("_FILL"))


outlines = pya.Region()
bond_pads = pya.Region()
for inst in top.each_inst():
    name = inst.cell.name
    if name == "sealring" or not holds_devices(inst.cell):
        continue
    if name.startswith("bondpad"):
        bond_pads.insert(inst.bbox())
    elif name == "blr_core" and inst.cell.is_empty():
        outlines.insert(block)
    elif name == "blr_core":
        for cell_inst in inst.cell.each_inst():
            if holds_devices(cell_inst.cell):
                outlines.insert(cell_inst.bbox().transformed(inst.trans))
    else:
        outlines.insert(inst.bbox())
free = inside - outlines.sized(um(1.2)) - bond_pads.sized(um(12.0))

# METAL FILL
# The kit's fill for Metal1 to Metal5, TopMetal1 and TopMetal2 keeps its own spacing
# rules to every shape in the chip.
for area in ("Metal", "TopMetal"):
    print(f"kit fill {area}")
    pya.Macro(str(macros / f"sg13g2_filler_{area}.lym")).run()

for index in marked:
    top.shapes(index).clear()

# ACTIV AND GATPOLY FILL
# The kit's own Activ fill runs for far too long on a chip. Each tile holds one
# Activ and one GatPoly bar, at most 4.8 um across (AFil.a, GFil.a). Bars of
# different layers keep 1.2 um apart (GFil.d asks 1.1), in the tile and to the
# next tile, and bars of one layer 1.0 um. The pad ring, half of the die, has
# almost no GatPoly, and this free area cannot lift both layers to their global
# minimums, so the tiles give Activ the larger bar and the band of the bond
# pads takes GatPoly alone (below). Long tiles go first, then shorter and
# thinner ones in what is left, 0.2 um off the tiles already placed, because
# their bars need not line up.
tiles = (
    ("blr_fill_feol_long", 15.0, 10.4, (0.5, 0.6, 14.5, 5.4), (0.5, 6.6, 14.5, 9.8)),
    ("blr_fill_feol", 5.8, 10.4, (0.5, 0.6, 5.3, 5.4), (0.5, 6.6, 5.3, 9.8)),
    ("blr_fill_feol_row", 10.4, 3.8, (0.5, 0.6, 5.3, 3.2), (6.5, 0.6, 9.7, 3.2)),
    ("blr_fill_feol_column", 3.8, 10.4, (0.6, 0.5, 3.2, 5.3), (0.6, 6.5, 3.2, 9.7)),
    ("blr_fill_feol_small", 3.4, 6.4, (0.5, 0.6, 2.9, 3.0), (0.5, 4.2, 2.9, 5.8)),
)
for name, width, height, activ, poly in tiles:
    tile = layout.create_cell(name)
    tile.shapes(layer(1, 22)).insert(pya.Box(*(um(value) for value in activ)))
    tile.shapes(layer(5, 22)).insert(pya.Box(*(um(value) for value in poly)))
    remaining = pya.Region()
    top.fill_region(free, tile.cell_index(), pya.Box(0, 0, um(width), um(height)), None, remaining,
                    pya.Vector(um(0.2), um(0.2)), None)
    print(f"{name}: {free.area() * layout.dbu ** 2:.0f} um2 offered, {remaining.area() * layout.dbu ** 2:.0f} um2 left")
    free = remaining

# GATPOLY UNDER THE BOND PADS
# The bond pads and the 10 um around them keep Activ out (Pad.d1R), but GatPoly
# without Activ forms no device, which is all that Pad.jR forbids under a pad.
# Bars of GatPoly alone, 4.8 um tall and 0.9 um apart, fill that band, 2 um
# short of the Activ tiles and 1.2 um clear of the pad cells.
poly_band = (bond_pads.sized(um(10.0)) & inside) - outlines.sized(um(1.2))
poly_tile = layout.create_cell("blr_fill_poly")
poly_tile.shapes(layer(5, 22)).insert(pya.Box(um(0.5), um(0.45), um(14.5), um(5.25)))
remaining = pya.Region()
top.fill_region(poly_band, poly_tile.cell_index(), pya.Box(0, 0, um(15.0), um(5.7)), None, remaining,
                pya.Vector(0, 0), None)
print(f"blr_fill_poly: {poly_band.area() * layout.dbu ** 2:.0f} um2 offered, "
      f"{remaining.area() * layout.dbu ** 2:.0f} um2 left")

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)  # noqa: F821 - set by -rd
