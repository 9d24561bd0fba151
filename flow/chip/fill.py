# ============================================================================
# fill.py : density fill of the chip's GDS in tiles
# ============================================================================
# klayout -zz -r fill.py -rd input=SEALED.gds -rd placement=FINAL.def -rd output=FILLED.gds

import re
import time

import pya

# ---------------------------------------------------------------- layers
EDGE_SEAL   = (39, 0)
BOND_PAD    = (41, 0)
TRANSISTOR  = (26, 0)
NO_METAL    = (160, 0)
ACTIV       = (1, 0)
GATPOLY     = (5, 0)
CONTACT     = (6, 0)
NWELL       = (31, 0)
PSD         = (14, 0)
NSD_BLOCK   = (7, 21)
SALICIDE    = (28, 0)
PWELL_BLOCK = (46, 21)
METALS      = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
               "TopMetal1": 126, "TopMetal2": 134}

# Fill keeps this far inside the seal ring and away from bond pads.
SEAL_MARGIN = 10.0
PAD_MARGIN  = 10.0

# ---------------------------------------------------------------- patterns
# Each pass is (tile width, tile height, pitch x, pitch y). Later passes take
# what the earlier ones left. Metal tiles stay under the 5 um filler width
# limit (MFil.a2) and the top metals under 10 um (TMxFil.a1). The Activ and
# GatPoly tiles cross as dummy gates, as the kit's own fill styles draw them.
FRONT_PASSES = {
    "Activ":   [(4.6, 4.8, 7.0, 7.0)],
    "GatPoly": [(5.0, 3.0, 7.0, 7.0)],
}
METAL_PASSES = [(4.0, 4.0, 5.2, 5.2), (2.0, 2.0, 2.8, 2.8), (1.2, 1.2, 1.9, 1.9)]

# Over the southern SRAMs, whose arrays take no metal fill, 800 um windows
# read 24.1% to 24.9% of Metal2 against the 25% minimum (M2Fil.h). Metal2
# tiles stand 0.5 um apart, down to the 1 um minimum width (M2Fil.a1),
# since the gaps between the routes take small tiles best.
METAL2_PASSES = [(4.0, 4.0, 4.5, 4.5), (2.0, 2.0, 2.5, 2.5), (1.4, 1.4, 1.9, 1.9), (1.0, 1.0, 1.5, 1.5)]
TOP_PASSES   = [(8.0, 8.0, 12.0, 12.0), (5.0, 5.0, 8.0, 8.0)]

METAL_SPACE = 0.42
TOP_SPACE   = 3.0


def log(text):
    print(f"[fill {time.strftime('%H:%M:%S')}] {text}", flush=True)


layout = pya.Layout()
layout.read(input)  # noqa: F821 - set by klayout -rd
top  = layout.top_cell()
dbu  = layout.dbu
die  = top.bbox()
memory_cells = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("RM_IHPSG13")]
memory_macros = {cell.cell_index() for cell in layout.each_cell()
                 if re.fullmatch(r"RM_IHPSG13_\dP_\d+x\d+_c2_bm_bist", cell.name)}


def um(value):
    return int(round(value / dbu))


def shapes(number, datatype, skip_memory=False, top_only=False):
    index = layout.find_layer(number, datatype)
    region = pya.Region()
    if index is not None:
        iterator = top.begin_shapes_rec(index)
        if skip_memory:
            iterator.unselect_cells(memory_cells)
        if top_only:
            iterator.max_depth = 0
        region.insert(iterator)
    region.merge()
    return region


def grown(region, distance):
    return region.sized(um(distance))


# ---------------------------------------------------------------- fill area
# Inside the seal ring, less a margin, and clear of the keep-out square (the
# DEF's placement blockage), the bond pads and the memory arrays.
seal_holes = shapes(*EDGE_SEAL).holes()
inside = seal_holes.sized(-um(SEAL_MARGIN))

definition = open(placement).read()  # noqa: F821 - set by klayout -rd
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", definition)[1])
keepout = pya.Region()
blockages = definition.partition("\nBLOCKAGES")[2].partition("END BLOCKAGES")[0]
for corners in re.findall(r"- PLACEMENT RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", blockages):
    x1, y1, x2, y2 = (int(value) / units for value in corners)
    keepout.insert(pya.Box(um(x1), um(y1), um(x2), um(y2)))
log(f"{keepout.count()} keep-out boxes, fill area {inside.area() * dbu * dbu / 1e6:.3f} mm2")

common = grown(shapes(*BOND_PAD), PAD_MARGIN) + keepout


def macro_outlines(cell, outer, region):
    for instance in cell.each_inst():
        for transformation in instance.cell_inst.each_cplx_trans():
            inner = outer * transformation
            if instance.cell_index in memory_macros:
                region.insert(instance.cell.bbox().transformed(inner))
            elif not instance.cell.name.startswith(("VIA", "via", "sg13g2")):
                macro_outlines(instance.cell, inner, region)


memory = pya.Region()
macro_outlines(top, pya.ICplxTrans(), memory)
memory.merge()
log(f"{memory.count()} memory outlines")

# ---------------------------------------------------------------- cells
# Activ and GatPoly filler go nowhere over a cell: every instance outline
# but the routing's vias is kept clear.
outlines = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA") or name.startswith("via") or "sealring" in name:
        continue
    outlines.insert(instance.bbox())
outlines.merge()
log(f"cell outlines cover {outlines.area() * dbu * dbu / 1e6:.3f} mm2")

fill_cells = {}


def fill_cell(name, number, width, height):
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(number, 22)).insert(pya.Box(0, 0, um(width), um(height)))
    return cell.cell_index()


def fill(label, number, area, passes, spacing, origin=(0.0, 0.0)):
    placed_area = 0.0
    remaining = area
    for step, (width, height, pitch_x, pitch_y) in enumerate(passes):
        index = fill_cell(f"FILL_{label}_{step}", number, width, height)
        left = pya.Region()
        before = top.child_instances()
        top.fill_region(remaining, index, pya.Box(0, 0, um(width), um(height)),
                        pya.Vector(um(pitch_x), 0), pya.Vector(0, um(pitch_y)),
                        pya.Point(um(origin[0]), um(origin[1])), left,
                        pya.Vector(um(spacing), um(spacing)), None)
        count = 0
        for instance in top.each_inst():
            if instance.cell_index == index:
                count += instance.size()
        placed_area += count * width * height
        remaining = left
    log(f"{label:9s} {placed_area / 1e6:.3f} mm2 of fill")


# ---------------------------------------------------------------- front end
# Every front-end shape lies inside an instance's outline, and the outlines
# are kept clear by the largest of the distances below (1.5 um from a
# p-well block). Only the top cell's own shapes are read, because
# flattening every cell's Activ and GatPoly took over 20 minutes.
FRONT_MARGIN = 1.6

activ_block = (grown(shapes(*ACTIV, top_only=True), 0.42)
               + grown(shapes(*GATPOLY, top_only=True) + shapes(*CONTACT, top_only=True), 1.1)
               + grown(shapes(*TRANSISTOR, top_only=True), 1.0))
nwell = shapes(*NWELL, top_only=True)
activ_block += grown(nwell, 1.0) - nwell.sized(-um(1.0))
pwell_block = shapes(*PWELL_BLOCK, top_only=True)
activ_block += grown(pwell_block, 1.5) - pwell_block.sized(-um(1.5))
front = inside - grown(outlines, FRONT_MARGIN) - common - memory
fill("Activ", ACTIV[0], front - activ_block, FRONT_PASSES["Activ"], 1.0)

gatpoly_block = (grown(shapes(*ACTIV, top_only=True) + shapes(*GATPOLY, top_only=True)
                       + shapes(*CONTACT, top_only=True) + shapes(*PSD, top_only=True)
                       + shapes(*NSD_BLOCK, top_only=True) + shapes(*SALICIDE, top_only=True), 1.1)
                 + grown(shapes(*TRANSISTOR, top_only=True), 1.1) + grown(nwell, 1.1) - nwell.sized(-um(1.1)))
# The GatPoly grid is offset from the Activ grid, so that each dummy gate
# overhangs its Activ tile by 0.2 um at both ends (GFil.j asks for 0.18) and
# sits in the middle of the tile's height.
fill("GatPoly", GATPOLY[0], front - gatpoly_block, FRONT_PASSES["GatPoly"], 0.8, origin=(-0.2, 0.9))

# ---------------------------------------------------------------- metals
# Each metal keeps 0.42 um from its own shapes and pins (3 um on the top
# metals) and 1 um from transistor markers. Metal1, Metal3 and Metal4 stay
# 1 um off the memory arrays, whose own shapes reach their edges: without
# that margin the fill stood closer than 0.42 um to them (MxFil.c). Metal2
# fills the arrays' gaps too, clear of their own Metal2, since two windows
# over the southern SRAMs fell short of the 25% minimum.
no_metal = shapes(*NO_METAL) + grown(shapes(*TRANSISTOR), 1.0)
memory_margin = grown(memory, 1.0)
for name, number in METALS.items():
    top_metal = name.startswith("Top")
    spacing = TOP_SPACE if top_metal else METAL_SPACE
    over_memory = number == 10
    own = (shapes(number, 0, skip_memory=not over_memory)
           + shapes(number, 2, skip_memory=not over_memory))
    area = inside - common - no_metal - grown(own, spacing) - shapes(number, 23)
    if number in (8, 30, 50):
        area -= memory_margin
    if top_metal:
        passes = TOP_PASSES
    elif name == "Metal2":
        passes = METAL2_PASSES
    else:
        passes = METAL_PASSES
    fill(name, number, area, passes, spacing)

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)  # noqa: F821 - set by klayout -rd
log(f"wrote {output}")  # noqa: F821
