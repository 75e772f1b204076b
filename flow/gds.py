"""GDS of the final layout: the DEF streamed with the kit's cell, SRAM and pad layouts, or density fill
added to a streamed and sealed GDS.

    klayout -zz -r flow/gds.py -rd step=stream -rd def=FINAL.def -rd output=STREAMED.gds
    klayout -zz -r flow/gds.py -rd step=fill -rd input=SEALED.gds -rd keepout=KEEPOUT.txt -rd output=FINAL.gds
"""

import os
import re
import sys
import time

import pya

KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
TECH = os.path.join(KIT, "libs.tech/klayout/tech")
REF = os.path.join(KIT, "libs.ref")
SRAMS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]

LEFS = [os.path.join(REF, "sg13g2_stdcell/lef/sg13g2_tech.lef"),
        os.path.join(REF, "sg13g2_stdcell/lef/sg13g2_stdcell.lef"),
        os.path.join(REF, "sg13g2_io/lef/sg13g2_io.lef")] + \
       [os.path.join(REF, f"sg13g2_sram/lef/{name}.lef") for name in SRAMS]
CELL_GDS = [os.path.join(REF, "sg13g2_stdcell/gds/sg13g2_stdcell.gds"),
            os.path.join(REF, "sg13g2_io/gds/sg13g2_io.gds")] + \
           [os.path.join(REF, f"sg13g2_sram/gds/{name}.gds") for name in SRAMS]

# The SRAM layouts reference bit-cell frame cells that hold no shapes of their own.
EMPTY_ALLOWED = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|"
                           r"LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")

# Layers (GDS layer, datatype)
ACTIV, GATPOLY = 1, 5
TRANS, NO_METAL_FILL = (26, 0), (160, 0)
METALS = [8, 10, 30, 50, 67]
TOP_METALS = [126, 134]
FILLER, NOFILL, PIN = 22, 23, 2
EDGE_SEAL = (39, 0)
PAD_RING = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler")
WELLS_AND_IMPLANTS = [7, 14, 31, 46]


def stream(def_file, output):
    tech = pya.Technology()
    tech.load(os.path.join(TECH, "sg13g2.lyt"))
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = LEFS
    config.read_lef_with_def = False
    config.map_file = os.path.join(TECH, "sg13g2.map")

    # Only wires, vias, pins and labels come from the DEF: blockages, obstructions, regions and
    # cell outlines have no place in a mask layout.
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_obstructions = False
    config.produce_regions = False
    config.produce_cell_outlines = False

    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    print(f"gds: read {def_file}, top cell {top.name}")

    # Cells get their layouts from the kit: the abstracts from LEF are cleared first
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in CELL_GDS:
        layout.read(path)

    # The kit's libraries bring every cell: keep those under the top cell alone
    final = pya.Layout()
    final.dbu = layout.dbu
    final_top = final.create_cell(top.name)
    final_top.copy_tree(top)

    errors = 0
    for cell in final.each_cell():
        if cell.is_empty() and not EMPTY_ALLOWED.match(cell.name) and cell.cell_index() != final_top.cell_index():
            print(f"gds: ERROR cell {cell.name} has no layout")
            errors += 1
    final.write(output)
    print(f"gds: wrote {output}, {final.cells()} cells")
    return errors


def region_of(top, layer_datatypes):
    region = pya.Region()
    for layer, datatype in layer_datatypes:
        index = top.layout().find_layer(layer, datatype)
        if index is not None:
            region.insert(top.begin_shapes_rec(index))
    return region


def layer_obstacles(top, layers, blocks, exact=()):
    """Shapes of the layers outside the kit's cells (wires, vias, pins), with the outlines of every
    cell instance that has shapes of its own there, and the given block outlines. Taking a cell's
    outline for its shapes spares flattening millions of them. Cells named with one of the exact
    prefixes give their own shapes instead."""
    layout = top.layout()
    exact_cells = set()
    for cell in layout.each_cell():
        if exact and cell.name.startswith(tuple(exact)):
            exact_cells.add(cell.cell_index())
            exact_cells.update(cell.called_cells())
    obstacles = pya.Region()
    for layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_cells("sg13g2_*")
        shapes.unselect_cells("RM_IHPSG13_*")
        if exact:
            shapes.select_cells(list(exact_cells))
        obstacles.insert(shapes)
        owners = {cell.name for cell in layout.each_cell()
                  if cell.name.startswith(("sg13g2_", "RM_IHPSG13_")) and not cell.name.startswith(tuple(exact))
                  and not cell.bbox_per_layer(index).empty()}
        obstacles.insert([instance.bbox() for instance in top.each_inst() if instance.cell.name in owners])
    obstacles.insert(blocks)
    obstacles.merged_semantics = False
    return obstacles


def place_units(top, region, unit, step):
    """Copies of the unit (GDS layer and box pairs) on a die-wide grid of the given steps, wherever
    the unit's outline lies inside the region. Returns the placed boxes of each layer."""
    layout = top.layout()
    holder = layout.create_cell("FILL_HOLDER")
    pattern = layout.create_cell("FILL_UNIT")
    outline = pya.Box()
    for layer, box in unit:
        pattern.shapes(layout.layer(layer, FILLER)).insert(box)
        outline = outline + box
    holder.fill_region(region, pattern.cell_index(), outline, pya.Vector(step[0], 0), pya.Vector(0, step[1]),
                       pya.Point(0, 0), None, pya.Vector(), None)
    placed = {}
    for layer, _ in unit:
        placed[layer] = pya.Region()
        placed[layer].insert(holder.begin_shapes_rec(layout.layer(layer, FILLER)))
    holder.prune_cell()
    return placed


def tiles(area_box, size, gap):
    """Boxes of the given size (x, y) with the given gaps between them on a die-wide grid."""
    step_x, step_y = size[0] + gap[0], size[1] + gap[1]
    boxes = []
    x = (area_box.left // step_x) * step_x
    while x < area_box.right:
        y = (area_box.bottom // step_y) * step_y
        while y < area_box.top:
            boxes.append(pya.Box(x, y, x + size[0], y + size[1]))
            y += step_y
        x += step_x
    return pya.Region(boxes)


def fill(input_file, keepout_file, output):
    started = time.time()
    layout = pya.Layout()
    layout.read(input_file)
    top = layout.top_cell()
    dbu = layout.dbu
    um = lambda value: int(round(value / dbu))

    # Fill goes inside the seal ring only, a little away from it
    seal = region_of(top, [EDGE_SEAL])
    if seal.is_empty():
        print("gds: ERROR no seal ring in the input")
        return 1
    inside = seal.holes().merged()
    die = inside.bbox()
    die_area = inside.area()

    # Cell, SRAM and pad outlines bound the front-end fill, since their own Activ and GatPoly lie
    # inside them. Reading the outlines instead of the shapes keeps the fill to minutes. The seal
    # ring is no cell of the design and is left out.
    design_cells = [instance for instance in top.each_inst() if instance.cell.name.startswith(("sg13g2_", "RM_IHPSG13_"))]
    outlines = pya.Region([instance.bbox() for instance in design_cells])
    pads = pya.Region([instance.bbox() for instance in design_cells if instance.cell.name.startswith(PAD_RING)])
    trans = region_of(top, [TRANS])
    no_metal_fill = region_of(top, [NO_METAL_FILL])

    # Activ squares with a GatPoly bar across each, as the kit's own fill draws them: the bar
    # ends 0.35 um beyond the square (GFil.j) and 0.9 um from the next bar (GFil.c).
    # TopMetal squares of 5 um, 3.05 um from the ring, straps and pads (TM1Fil.b and c).
    jobs = [("Activ and GatPoly",
             [(ACTIV, pya.Box(um(0.8), um(0.8), um(4.2), um(4.2))), (GATPOLY, pya.Box(um(0.45), um(1.3), um(4.55), um(3.7)))],
             (um(5.0), um(5.0)), um(1.1), layer_obstacles(top, [(ACTIV, NOFILL), (GATPOLY, NOFILL)], outlines), um(2.0))]
    for metal in TOP_METALS:
        jobs.append((f"TopMetal {metal}", [(metal, pya.Box(0, 0, um(5.0), um(5.0)))], (um(8.05), um(8.05)), um(3.05),
                     layer_obstacles(top, [(metal, 0), (metal, PIN), (metal, NOFILL)], pads), um(4.0)))

    # TRANS areas are held off with the largest of the fill rules' margins (TM1Fil.d)
    for name, unit, step, clearance, obstacles, seal_gap in jobs:
        obstacles.insert(trans.sized(um(4.9)))
        obstacles.insert(no_metal_fill)
        region = inside.sized(-seal_gap - clearance) - obstacles.sized(clearance)
        placed = place_units(top, region, unit, step)
        for layer, boxes in placed.items():
            top.shapes(layout.layer(layer, FILLER)).insert(boxes)
        print(f"gds: fill {name}: {placed[unit[0][0]].count()} units, {time.time() - started:.0f} s")

    # Metal1-5 fill is the free area cut into tiles and opened to the 1 um minimum width (MFil.a1).
    # Tiles of 4.5 um with 0.5 um gaps stay under the 5 um maximum width (MFil.a2) and reach into
    # the narrow channels between wires, where a fixed grid of squares rarely fits. Free areas over
    # 10 um across get sparser 3 um tiles instead, so that an empty region such as the keep-out
    # stays well under the 75% window limit (MFil.k).
    # Fill keeps 0.5 um from wires, pins and cells (MFil.c asks 0.42). The pad-ring cells leave
    # Metal2 nearly empty, so on Metal2 the fill goes around their own shapes, not their outlines.
    dense = tiles(die, (um(4.5), um(4.5)), (um(0.5), um(0.5)))
    sparse = tiles(die, (um(3.0), um(3.0)), (um(1.2), um(1.2)))
    half_width = um(0.5)
    for metal in METALS:
        exact = PAD_RING if metal == 10 else ()
        obstacles = layer_obstacles(top, [(metal, 0), (metal, PIN), (metal, NOFILL)], pya.Region() if exact else pads, exact)
        obstacles.insert(trans.sized(um(1.0)))
        obstacles.insert(no_metal_fill)
        free = inside.sized(-um(2.0)) - obstacles.sized(um(0.5))
        open_area = free.sized(-um(5.0)).sized(um(5.0))
        narrow = free - open_area.sized(um(0.5))
        pieces = (narrow & dense).sized(-half_width).sized(half_width) + \
                 (open_area & sparse).sized(-half_width).sized(half_width)

        # Opening leaves a few diagonal necks and slots under the width and space rules (MFil.a1
        # and b), so the pieces that hold them are dropped.
        faults = pieces.width_check(um(1.0)).polygons(1) + pieces.space_check(um(0.42)).polygons(1)
        pieces = pieces.not_interacting(faults)
        top.shapes(layout.layer(metal, FILLER)).insert(pieces)
        print(f"gds: fill Metal {metal}: {pieces.count()} pieces, {time.time() - started:.0f} s")

    # Keep-out: nothing but fill below TopMetal1
    # The wells and implants of the cells in the rows beside it reach up to 0.18 um over their
    # outlines, so these layers are checked 0.5 um inside its edges.
    errors = 0
    if keepout_file:
        x0, y0, x1, y1 = (float(value) for value in open(keepout_file).read().split())
        keepout = pya.Box(um(x0), um(y0), um(x1), um(y1))
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.datatype == FILLER or info.layer in TOP_METALS + [125, 133, 39, 189]:
                continue
            box = keepout.enlarged(-um(0.5), -um(0.5)) if info.layer in WELLS_AND_IMPLANTS else keepout
            found = pya.Region(top.begin_shapes_rec_overlapping(index, box)) & pya.Region(box)
            if not found.is_empty():
                print(f"gds: ERROR {found.count()} shapes on {info.layer}/{info.datatype} inside the keep-out")
                errors += 1

    # Global density, fill included
    # Each cell's own area counts once per instance, so that no cell is flattened. Shapes that
    # overlap across cells count twice, which the kit's density deck does not do.
    for name, layer in [("Activ", ACTIV), ("GatPoly", GATPOLY)] + [(f"Metal {metal}", metal) for metal in METALS + TOP_METALS]:
        area = 0
        for datatype in (0, FILLER):
            index = layout.find_layer(layer, datatype)
            if index is None:
                continue
            area += pya.Region(top.shapes(index)).area()
            cell_area = {}
            for instance in top.each_inst():
                cell = instance.cell
                if cell.cell_index() not in cell_area:
                    cell_area[cell.cell_index()] = pya.Region(cell.begin_shapes_rec(index)).area()
                area += cell_area[cell.cell_index()] * instance.cell_inst.size()
        print(f"gds: density {name} {100.0 * area / die_area:.1f}%")

    layout.write(output)
    print(f"gds: wrote {output}, {time.time() - started:.0f} s")
    return errors


step = globals().get("step", "")
if step == "stream":
    sys.exit(1 if stream(globals()["def"], output) else 0)
elif step == "fill":
    sys.exit(1 if fill(input, globals().get("keepout", ""), output) else 0)
print("gds: give -rd step=stream or -rd step=fill")
sys.exit(1)
