import re
import sys
import time

import pya

# INPUT
for name in ("input", "output"):
    if not isinstance(globals().get(name), str):
        print(f"fill: missing -rd {name}=<file>")
        sys.exit(1)
source_file = globals()["input"]
target_file = globals()["output"]
THREADS = int(globals().get("threads", 4))

started = time.time()


def note(text):
    print(f"fill: {time.time() - started:7.1f} s  {text}", flush=True)


layout = pya.Layout()
layout.read(source_file)
top = layout.top_cell()
dbu = layout.dbu
note(f"read {source_file}, top cell {top.name}")


def um(value):
    return int(round(value / dbu))


def shapes(*layers):
    region = pya.Region()
    for layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region.insert(top.begin_shapes_rec(index))
    return region


def top_shapes(*layers):
    region = pya.Region()
    for layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region.insert(top.shapes(index))
    return region


def grown(region, distance):
    return region.sized(um(distance), um(distance), 2)


def band(region, distance):
    merged = region.merged()
    return merged.sized(um(distance), um(distance), 2) - merged.sized(-um(distance), -um(distance), 2)


# OUTLINES
# Pad-ring cells and macros block every layer, but for Metal2 in the ring's
# own cells (PAD RING below). Any cell we do not know is treated like a
# macro, so a new block can never be filled over by accident.
pad_cell = re.compile(r"^(sg13g2_(IOPad|Filler\d|Corner)|bondpad_)")
ring_cell = re.compile(r"^sg13g2_(IOPad|Filler\d|Corner)")
macro_cell = re.compile(r"^RM_IHPSG13_")
via_cell = re.compile(r"^VIA_")

hard = pya.Region()
ring = pya.Region()
hard_beol = pya.Region()
cells = pya.Region()
seal_cells = 0
kinds = {"pad": 0, "macro": 0, "standard": 0, "unknown": 0}
for instance in top.each_inst():
    name = instance.cell.name
    if via_cell.match(name):
        continue
    if name == "sealring":
        seal_cells += 1
        continue
    box = instance.bbox()
    if pad_cell.match(name):
        kinds["pad"] += 1
        hard.insert(box)
        if ring_cell.match(name):
            ring.insert(box)
        else:
            hard_beol.insert(box)
    elif macro_cell.match(name):
        kinds["macro"] += 1
        hard.insert(box)
        hard_beol.insert(box)
    elif name.startswith("sg13g2_"):
        kinds["standard"] += 1
        cells.insert(box)
    else:
        kinds["unknown"] += 1
        hard.insert(box)
        hard_beol.insert(box)
        print(f"fill: unknown cell {name} blocks every layer")
hard.merge()
hard_beol.merge()
ring.merge()
cells = (cells + hard).merged()
note(f"outlines: {kinds}")

# Fill stays this far inside the seal ring (Seal.b asks 4.9 um for Activ).
SEAL_MARGIN = 5.0
PAD_MARGIN = 1.0

edge_seal = shapes((39, 0)).merged()
if edge_seal.is_empty() or seal_cells != 1:
    print("fill: no seal ring (EdgeSeal 39/0) in the input")
    sys.exit(1)
inner = edge_seal.holes().merged() - grown(edge_seal, SEAL_MARGIN)
note(f"inside the seal ring {inner.area() * dbu * dbu / 1e6:.3f} mm2")

trans = shapes((26, 0))
no_metal_fill = shapes((160, 0))
hard_keep = grown(hard, PAD_MARGIN)
hard_beol_keep = grown(hard_beol, PAD_MARGIN)


def fill_cell(name, boxes):
    cell = layout.create_cell(name)
    for (layer, datatype), box in boxes:
        cell.shapes(layout.layer(layer, datatype)).insert(pya.DBox(*box))
    return cell.cell_index()


def place(region, cell_index, footprint, step, fill_margin=0.0):
    """Tile one pattern into region and return what is left for smaller tiles.

    The footprint is the tile grown by half its fill-to-fill space, so two
    footprints that only touch keep that space even across separate polygons.
    """
    left = pya.Region()
    box = pya.Box(0, 0, um(footprint[0]), um(footprint[1]))
    top.fill_region(region, cell_index, box, pya.Vector(um(step[0]), 0), pya.Vector(0, um(step[1])),
                    None, left, pya.Vector(um(fill_margin), um(fill_margin)), None)
    return left


def count_fill(cell_index):
    return sum(parent.child_inst().size() for parent in layout.cell(cell_index).each_parent_inst())


# ACTIV AND GATPOLY
# Every FEOL shape of a cell lies inside the cell's outline, so the outlines
# grown by the 1.1 um FEOL fill space stand in for the drawn shapes. Shapes
# drawn in the top cell itself and PWell:block (1.5 um) are kept out one by
# one.
activ = top_shapes((1, 0), (1, 2))
gatpoly = top_shapes((5, 0), (5, 2))
contact = top_shapes((6, 0))
nwell = top_shapes((31, 0), (32, 0))
implant = top_shapes((14, 0), (7, 21), (28, 0))

feol_keep = grown(cells, 1.1) + grown(trans, 1.1) + band(shapes((46, 21)), 1.5)
feol_keep += grown(activ + gatpoly + contact + implant, 1.1) + band(nwell, 1.1)
feol_keep += shapes((1, 23), (5, 23))
feol_area = inner - feol_keep
note("Activ and GatPoly keep-out done")

# The unit stacks a 4.7 um GatPoly square over a 4.2 um Activ square, as the
# kit's own fill lets GatPoly cross Activ fill, with 0.25 um of end cap for
# GFil.j (0.18 um). It gives the open FEOL area 56% Activ and 70% GatPoly,
# since the cell rows alone stay under the 35% Activ minimum. Leftover
# strips take GatPoly squares.
FEOL_PITCH = 5.6
feol = fill_cell("FILL_ACTIV_GATPOLY", [((1, 22), (0.7, 0.7, 4.9, 4.9)),
                                        ((5, 22), (0.45, 0.45, 5.15, 5.15))])
feol_left = place(feol_area, feol, (FEOL_PITCH, FEOL_PITCH), (FEOL_PITCH, FEOL_PITCH))
poly = fill_cell("FILL_GATPOLY", [((5, 22), (0.4, 0.4, 1.6, 1.6))])
place(feol_left, poly, (2.0, 2.0), (2.0, 2.0))
note(f"Activ and GatPoly: {count_fill(feol)} units, {count_fill(poly)} GatPoly squares")

# METAL AREAS
# The keep-outs of the routed layers take minutes as flat regions, so they
# are worked out in 250 um tiles on four threads. Each area is the space
# left for a tile grown by half the fill-to-fill space (its footprint), so
# it keeps half the fill space to the drawn metal.
METAL_SPACE = 0.42
TOP_SPACE = 3.0
TILE = 250.0
metal_layers = [(f"Metal{level}", layer, METAL_SPACE, 1.0) for level, layer in enumerate((8, 10, 30, 50, 67), start=1)]
metal_layers += [("TopMetal1", 126, TOP_SPACE, 4.9), ("TopMetal2", 134, TOP_SPACE, 4.9)]


# PAD RING
# The pad ring's filler and corner cells carry no Metal2 and its pad cells
# 7% to 66%, against the 35% minimum over the die (M2.j), and the ring's
# cells cover 21.4% of the die. The kit's own metal fill
# (sg13g2_filler_Metal) fills the open Metal2 inside every cell but for the
# keep-outs from drawn metal, TRANS and the no-fill layers, and so does this
# stage for Metal2 in the ring's cells, in sparser tiles than elsewhere
# (RING_STEP), so that the 800 um windows at the die's edges stay well under
# the 75% of M2Fil.k. The tiles add 0.292 mm2 of Metal2, 3.70% of the die
# (run r38). Bond pads and macros stay closed to fill.
RING_LAYERS = {"Metal2"}
RING_TILE = 4.58
RING_STEP = 10.0


def tiled(border):
    tiling = pya.TilingProcessor()
    tiling.dbu = dbu
    tiling.threads = THREADS
    tiling.tile_size(TILE, TILE)
    tiling.tile_origin(0.0, 0.0)
    tiling.tile_border(border, border)
    return tiling


tiling = tiled(6.0)
tiling.input("inner", inner)
tiling.input("hard", hard_keep)
tiling.input("ring", ring)
tiling.input("hard_beol", hard_beol_keep)
tiling.input("trans", trans)
tiling.input("nomet", no_metal_fill)
metal_area = {}
ring_area = {}
for name, layer, space, trans_space in metal_layers:
    terms = []
    for datatype in (0, 2, 23, 24, 29):
        index = layout.find_layer(layer, datatype)
        if index is not None:
            tiling.input(f"{name}_{datatype}", layout, top.cell_index(), index)
            terms.append((datatype, f"{name}_{datatype}"))
    drawn = " + ".join(term for datatype, term in terms if datatype in (0, 2, 29)) or "Region.new"
    blocked = " + ".join(term for datatype, term in terms if datatype in (23, 24)) or "Region.new"
    half = space / 2
    expression = (f"inner - hard - nomet - ({blocked}).sized({um(half)}) - ({drawn}).sized({um(half)})"
                  f" - trans.sized({um(trans_space - half)})")
    metal_area[name] = pya.Region()
    tiling.output(name, metal_area[name])
    tiling.queue(f"_output({name}, {expression})")
    if name in RING_LAYERS:
        ring_expression = expression.replace("inner - hard", "(inner & ring) - hard_beol", 1)
        ring_area[name] = pya.Region()
        tiling.output(f"{name}_ring", ring_area[name])
        tiling.queue(f"_output({name}_ring, {ring_expression})")
tiling.execute("metal fill areas")
note("metal keep-outs done")

# METAL1 TO METAL5
# Square tiles 1.4 um apart go first, to hold open areas near 55% and under
# the 60% global limit. What is left between the routes is filled with
# polygons. The footprint area is opened by the minimum width plus the
# space and then shrunk by half the space, so every polygon is at least
# 1.0 um wide and any two come no closer than 0.42 um. Thin cuts on a
# 5 um grid keep each polygon under the 5 um maximum width. They also run
# along the tile edges, so no piece reaches into the next tile and the
# tiles need no border (with one, this step took minutes, not seconds).
# Where squares of the opening overlap by a hair, the shrunk union keeps
# a neck or a notch under the minimum. The boxes around such spots, snapped
# to the 5 nm grid, are cut out and the rest opened again. A polygon still in breach is dropped, and
# so is any with an oblique edge, which would leave the 5 nm grid.
MIN_WIDTH = 1.0
GRID = 0.005
CUT_PITCH = 5.0
CUT = 0.02
cuts = pya.Region()
for position in range(0, int(top.dbbox().right / CUT_PITCH) + 2):
    offset = position * CUT_PITCH
    cuts.insert(pya.DBox(offset - CUT / 2, -1.0, offset + CUT / 2, top.dbbox().top + 1.0).to_itype(dbu))
    cuts.insert(pya.DBox(-1.0, offset - CUT / 2, top.dbbox().right + 1.0, offset + CUT / 2).to_itype(dbu))

# Metal2 carries little routing and reaches the 35% global minimum only
# with large tiles in the open areas: 4.58 um tiles 0.42 um apart, the
# fill-to-fill minimum. With 4.5 um tiles the GDS of r15 read 34.91%
# (kit density deck), 7,100 um2 of Metal2 short; the larger tile adds about
# 32,000 um2 on r15's 44,195 tiles.
# The left-over areas, cut on the grid, go to a scratch layout for tiling.
scratch = pya.Layout()
scratch.dbu = dbu
scratch_top = scratch.create_cell("LEFT")
big_tiles = {"Metal2": (4.58, 5.0)}
tiling = tiled(0.0)
for name, layer, space, trans_space in metal_layers[:5]:
    size, step = big_tiles.get(name, (4.0, 5.4))
    inset = space / 2
    tile = fill_cell(f"FILL_{name.upper()}", [((layer, 22), (inset, inset, inset + size, inset + size))])
    left = place(metal_area[name], tile, (size + space, size + space), (step, step))
    index = scratch.layer(layer, 0)
    scratch_top.shapes(index).insert(left - cuts)
    tiling.input(name, scratch, scratch_top.cell_index(), index)
    note(f"{name}: {count_fill(tile)} tiles")
    if name in ring_area:
        ring_tile = fill_cell(f"FILL_{name.upper()}_RING",
                              [((layer, 22), (inset, inset, inset + RING_TILE, inset + RING_TILE))])
        place(ring_area[name], ring_tile, (RING_TILE + space, RING_TILE + space), (RING_STEP, RING_STEP))
        note(f"{name}: {count_fill(ring_tile)} tiles in the pad ring")

# Over the logic near the core's centre the Metal5 wires leave few openings
# for a 4 um tile, and three 800 um windows held 22.7 to 24.2% of Metal5 and
# fill against the 25% of M5Fil.h (run r26). Metal5 takes 2 um tiles in what
# the large ones leave, which adds less than the gap polygons below would.
small = fill_cell("FILL_METAL5_SMALL", [((67, 22), (METAL_SPACE / 2, METAL_SPACE / 2, METAL_SPACE / 2 + 2.0, METAL_SPACE / 2 + 2.0))])
place(left, small, (2.0 + METAL_SPACE, 2.0 + METAL_SPACE), (2.6, 2.6))
note(f"Metal5: {count_fill(small)} small tiles")

# Metal5 gets tiles only: with the 8 um Metal5 straps over the banks
# (ec75c36) its polygons took the layer to 61.28% against the 60% global
# maximum (M5.k, run r20; 0.733 mm2 of polygons).
gap_layers = metal_layers[:4]
opening = um((MIN_WIDTH + METAL_SPACE) / 2)
polygons = {}
for name, layer, space, trans_space in gap_layers:
    polygons[name] = pya.Region()
    tiling.output(f"{name}_out", polygons[name])
    tiling.queue(f"""
        var width = {um(MIN_WIDTH)};
        var space = {um(METAL_SPACE)};
        var fill = {name}.sized(-{opening}).sized({opening}).sized(-{um(METAL_SPACE / 2)});
        var bad = (fill.width_check(width).polygons(1) + fill.space_check(space).polygons(1)).extents();
        fill = (fill - bad.sized({um(0.505)}).snapped({um(GRID)}, {um(GRID)})).sized(-width / 2).sized(width / 2);
        bad = fill.width_check(width).polygons(1) + fill.space_check(space).polygons(1);
        _output({name}_out, (fill - fill.interacting(bad)).rectilinear())
    """)
tiling.execute("metal polygons")
for name, layer, space, trans_space in gap_layers:
    cell = layout.create_cell(f"FILL_{name.upper()}_GAPS")
    cell.shapes(layout.layer(layer, 22)).insert(polygons[name])
    top.insert(pya.CellInstArray(cell.cell_index(), pya.Trans()))
    note(f"{name}: {polygons[name].count()} polygons, {polygons[name].area() * dbu * dbu / 1e6:.3f} mm2")

# TOPMETAL1 AND TOPMETAL2
# A 3.05 um gap, as in the kit's own TopMetal fill, to stay clear of the
# 3.0 um TM1Fil.b and TM2Fil.b minimum.
TOP_GAP = 3.05
for name, layer, space, trans_space in metal_layers[5:]:
    inset = TOP_GAP / 2
    tile = fill_cell(f"FILL_{name.upper()}", [((layer, 22), (inset, inset, inset + 5.0, inset + 10.0))])
    place(metal_area[name], tile, (5.0 + TOP_GAP, 10.0 + TOP_GAP), (5.0 + TOP_GAP, 10.0 + TOP_GAP))
    note(f"{name}: {count_fill(tile)} tiles")

# OUTPUT
layout.write(target_file)
note(f"wrote {target_file}")
