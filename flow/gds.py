# trch_mux GDS merge and fill

import os
import sys
import time

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
macros = [
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
]


def log(text):
    print(f"gds: {text}", flush=True)


def macro_file(folder, name, suffix):
    local = os.path.join(platform, folder, name + suffix)
    return local if os.path.exists(local) else os.path.join(kit, "sg13g2_sram", folder, name + suffix)


# Read the routed DEF with the technology, cell and memory LEF
started = time.time()
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
] + [macro_file("lef", name, ".lef") for name in macros]
config.map_file = os.path.join(platform, "sg13g2.map")
config.read_lef_with_def = True
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.dbu = 0.001
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
log(f"read {def_file}, top cell {top.name}")

# Empty the abstract cells so that the drawn cells take their place
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in [os.path.join(platform, "gds", "sg13g2_stdcell.gds")] + [macro_file("gds", name, ".gds") for name in macros]:
    layout.read(gds)
    log(f"merged {gds}")

# Stop on a cell that has no drawn view
empty = sorted({layout.cell(inst.cell_index).name for inst in top.each_inst()
                if layout.cell(inst.cell_index).bbox().empty()})
if empty:
    log("cells without layout: " + ", ".join(empty[:20]))
    sys.exit(1)

# Add metal and active fill
# Fill keeps clear of the drawn shapes by more than the deck's spacing. Activ, GatPoly and Metal1 fill stay out of
# every cell and its wells. TopMetal2 holds fill only, which the chip may take out where it routes.
if globals().get("fill", "1") == "1":
    um = lambda value: int(round(value / layout.dbu))
    FILL = 22

    # Gather a layer's shapes outside the memories, and outside the cells where the rows are kept clear
    def drawn(number, in_cells=True):
        region = pya.Region()
        for kind in (0, 2):
            index = layout.find_layer(number, kind)
            if index is None:
                continue
            shapes = top.begin_shapes_rec(index)
            if not in_cells:
                shapes.unselect_cells("sg13g2_*")
            shapes.unselect_cells("RM_IHPSG13_*")
            region.insert(shapes)
        return region

    def fill_cell(name, shapes):
        if layout.has_cell(name):
            return layout.cell(name)
        cell = layout.create_cell(name)
        for number, box in shapes:
            cell.shapes(layout.layer(number, FILL)).insert(pya.Box(*[um(value) for value in box]))
        return cell

    def fill(name, free, cell, width, height, pitch_x, pitch_y, origin=(0.0, 0.0)):
        top.fill_region(free, cell.cell_index(), pya.Box(0, 0, um(width), um(height)),
                        pya.Vector(um(pitch_x), 0), pya.Vector(0, um(pitch_y)), pya.Point(um(origin[0]), um(origin[1])))

    # Outline the memories and the rows of cells
    memories = pya.Region()
    cells = pya.Region()
    for inst in top.each_inst():
        name = layout.cell(inst.cell_index).name
        if name.startswith("RM_IHPSG13_"):
            memories.insert(inst.bbox())
        elif name.startswith("sg13g2_"):
            cells.insert(inst.bbox())
    memories.merge()
    cells.merge()
    area = pya.Region(top.bbox().enlarged(-um(2.0), -um(2.0)))

    # Fill the routing layers with 3 um squares, then 2 um and 1 um squares in what is left
    # Metal1 fill stays out of the rows. The memories hold Metal1 to Metal4 but no Metal5, so only Metal5 is
    # filled over them. Each pass keeps one grid over the whole die, since squares aligned to each free area
    # on their own came closer than 0.42 um where two areas met (MxFil.b). Passes on grids shifted by half a
    # pitch reach the narrow gaps between routes.
    # The 1 um squares go on grids shifted by a quarter of their pitch in each direction, so that a square also
    # lands in a gap between routes that is only a little wider than it and its spacing: with half-pitch shifts
    # alone, one 800 um window of Metal3 over the lanes' busy middle came to 24.89% against the deck's 25%.
    passes = [(3.0, 3.5, (0.0, 0.0)), (2.0, 2.45, (0.0, 0.0)), (2.0, 2.45, (1.225, 1.225))]
    passes += [(1.0, 1.45, origin) for origin in ((0.0, 0.0), (0.725, 0.0), (0.0, 0.725), (0.725, 0.725))]
    # The shifts are rounded to the kit's drawing grid of 5 nm: a quarter of 1.45 um (362.5 nm) put every
    # square of those grids off it (the deck's metalN_filler_Offgrid).
    passes += [(1.0, 1.45, (x, y)) for x in (0.0, 0.365, 0.725, 1.085) for y in (0.0, 0.365, 0.725, 1.085)
               if x in (0.365, 1.085) or y in (0.365, 1.085)]
    for name, number in (("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)):
        keep = drawn(number, in_cells=number != 8).sized(um(0.45))
        if number != 67:
            keep += memories.sized(um(1.0))
        if number == 8:
            keep += cells.sized(um(0.5))
        free = area - keep
        for size, pitch, origin in passes:
            filled = pya.Region(top.begin_shapes_rec(layout.layer(number, FILL)))
            square = fill_cell(f"fill_{name}_{size:.0f}", [(number, (0.0, 0.0, size, size))])
            fill(name, free - filled.sized(um(0.45)), square, size, size, pitch, pitch, origin)
        filled = pya.Region(top.begin_shapes_rec(layout.layer(number, FILL)))
        log(f"{name}: {filled.area() * layout.dbu ** 2 / 1e6:.3f} mm2 of fill")

    # Fill TopMetal1 between the straps
    keep = drawn(126).sized(um(3.5)) + memories.sized(um(5.0))
    square = fill_cell("fill_TopMetal1", [(126, (0.0, 0.0, 8.0, 8.0))])
    fill("TopMetal1", area - keep, square, 8.0, 8.0, 11.0, 11.0)
    log("TopMetal1 filled")

    # Fill TopMetal2 clear of the die edge and of the supply taps
    # The chip lands a TopVia2 array and its TopMetal2 tap on each 16 x 20 um supply pin, so a 40 x 40 um area
    # at each pin stays empty, and the die edge keeps the fill's 3 um spacing to the chip's own TopMetal2.
    keep = pya.Region()
    pins = pya.Region(top.shapes(layout.layer(126, 2)))
    die = top.bbox()
    for pin in pins.merged().each():
        centre = pin.bbox().center()
        if pin.bbox().top >= die.top:
            keep.insert(pya.Box(centre.x - um(20.0), die.top - um(40.0), centre.x + um(20.0), die.top))
        else:
            keep.insert(pya.Box(centre.x - um(20.0), die.bottom, centre.x + um(20.0), die.bottom + um(40.0)))
    taps = keep.merged().count()
    log(f"TopMetal2 keeps out of {taps} tap areas")
    if taps != 10:
        log("expected ten supply taps")
        sys.exit(1)
    free = pya.Region(die.enlarged(-um(3.0), -um(3.0))) - keep
    square = fill_cell("fill_TopMetal2", [(134, (0.0, 0.0, 8.0, 8.0))])
    fill("TopMetal2", free, square, 8.0, 8.0, 11.0, 11.0)
    filled = pya.Region(top.begin_shapes_rec(layout.layer(134, FILL)))
    density = filled.area() / die.area()
    log(f"TopMetal2: {filled.area() * layout.dbu ** 2 / 1e6:.3f} mm2 of fill, {100 * density:.1f}% of the die")

    # Fill Activ and GatPoly outside the rows, a GatPoly bar beside each Activ square
    keep = cells.sized(um(1.2)) + memories.sized(um(5.0))
    pair = fill_cell("fill_Activ_GatPoly", [(1, (0.0, 0.0, 3.0, 3.0)), (5, (4.1, 0.0, 4.9, 3.0))])
    fill("Activ and GatPoly", area - keep, pair, 4.9, 3.0, 6.0, 5.0)
    log("Activ and GatPoly filled")

# Keep the top cell and the cells under it
output = pya.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(top.name)
output_top.copy_tree(top)
output.write(gds_file)
log(f"wrote {gds_file} in {time.time() - started:.0f} s")
