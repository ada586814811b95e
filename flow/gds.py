import collections
import sys
import time

import klayout.db as db

started = time.time()


def say(text):
    print(f"[{time.time() - started:6.1f} s] {text}", flush=True)


def fail(text):
    print(f"ERROR: {text}", file=sys.stderr, flush=True)
    sys.exit(1)


def lef_options(**settings):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.dbu = 0.001
    config.map_file = map_file
    config.read_lef_with_def = False
    for key, value in settings.items():
        setattr(config, key, value)
    options.lefdef_config = config
    return options


# LAYERS
# The kit's GDS purposes: drawing 0, pin 2, LEF obstruction 4, filler 22, nofill 23, label 25
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
ACTIV, GATPOLY, EDGE_SEAL, BOND_PAD, OUTLINE = 1, 5, 39, 41, (189, 4)
DRAWING, PIN, OBSTRUCTION, FILLER, NOFILL, LABEL = 0, 2, 4, 22, 23, 25

# ABSTRACTS
# A macro without a GDS keeps its LEF pins as drawn, pin and label shapes. Its obstructions, and its
# outline on the other fill layers, become nofill marks: fill stays off the area of its own layout.
libraries, abstracts = [], set()
for path in abstract_lefs.split():
    library = db.Layout()
    library.read(path, lef_options(pin_property_name=1))
    for cell in library.each_cell():
        outline = db.Region(cell.shapes(library.layer(*OUTLINE)))
        if outline.is_empty():
            fail(f"{path}: {cell.name} has no outline")
        for number in METALS.values():
            for shape in cell.shapes(library.layer(number, PIN)).each():
                centre = shape.bbox().center()
                cell.shapes(library.layer(number, LABEL)).insert(db.Text(shape.property(1), centre.x, centre.y))
            obstructions = cell.shapes(library.layer(number, OBSTRUCTION))
            cell.shapes(library.layer(number, NOFILL)).insert(db.Region(obstructions).merged())
            obstructions.clear()
        for number in (ACTIV, GATPOLY, METALS["TopMetal1"], METALS["TopMetal2"]):
            cell.shapes(library.layer(number, NOFILL)).insert(outline)
        abstracts.add(cell.name)
    libraries.append(library)
say(f"abstracts from LEF: {', '.join(sorted(abstracts))}")

# READ THE DESIGN
# Every other macro and cell takes the kit's layout of its FOREIGN name.
for path in cell_gds.split():
    library = db.Layout()
    library.read(path)
    libraries.append(library)

layout = db.Layout()
layout.read(def_file, lef_options(lef_files=lef_files.split(), macro_layouts=libraries))
top = layout.top_cell()
if top.name != design_name or len(layout.top_cells()) != 1:
    fail(f"{def_file} gives the top cells {[cell.name for cell in layout.top_cells()]}, not {design_name} alone")
placed = [instance for instance in top.each_inst() if not instance.cell.name.startswith("VIA_")]
masters = {instance.cell.name for instance in placed}
missing = [name for name in masters if layout.cell(name).is_ghost_cell() or layout.cell(name).is_empty()]
if missing:
    fail(f"no layout for {', '.join(sorted(missing))}")
say(f"read {def_file}: {len(placed)} instances of {len(masters)} cells")

dbu = layout.dbu
die = db.Region(top.shapes(layout.layer(*OUTLINE)))
if die.count() != 1:
    fail(f"{def_file} has no single die area")


def um(value):
    return round(value / dbu)


# SEAL RING
layout.read(seal_file)
seal = layout.cell("sealring")
seal_top = next(cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index())
top.insert(db.CellInstArray(seal.cell_index(), db.Trans()))
layout.delete_cell(seal_top.cell_index())
if seal.bbox() != die.bbox():
    fail(f"the seal ring spans {seal.dbbox()}, the die {die.bbox().to_dtype(dbu)}")
inside_ring = db.Region(seal.begin_shapes_rec(layout.layer(EDGE_SEAL, DRAWING))).merged().holes()
say(f"seal ring on {seal.dbbox()}, open inside {inside_ring.bbox().to_dtype(dbu)}")

# KEEP-OUTS
# An instance keeps fill off its box on each layer that its cell draws, and a bond pad off its whole box.
# Filler cells keep metal fill off their rails alone, which leaves room between the rails of a row.
pads = {name for name in masters if not layout.cell(name).bbox(layout.layer(BOND_PAD, DRAWING)).empty()}
fillers = set(filler_cells.split()) & masters
extents = {}


def instance_boxes(layers, names=masters):
    boxes = db.Region()
    for instance in placed:
        cell = instance.cell
        if cell.name not in names:
            continue
        key = (cell.cell_index(), tuple(layers))
        if key not in extents:
            extents[key] = db.Box()
            for layer in layout.layer_indexes() if cell.name in pads else layers:
                extents[key] += cell.bbox(layer)
        if not extents[key].empty():
            boxes.insert(extents[key].transformed(instance.trans))
    return boxes.merged()


skipped = [layout.cell(name).cell_index() for name in masters | {seal.name}]


def own_shapes(number):
    """Routing, vias and pins: what the top cell draws itself."""
    shapes = db.Region()
    for datatype in (DRAWING, PIN):
        iterator = top.begin_shapes_rec(layout.layer(number, datatype))
        iterator.max_depth = 1
        iterator.unselect_cells(skipped)
        shapes.insert(iterator)
    return shapes


def filler_shapes(number):
    shapes = db.Region()
    for datatype in (DRAWING, PIN):
        iterator = top.begin_shapes_rec(layout.layer(number, datatype))
        iterator.unselect_all_cells()
        iterator.select_cells([layout.cell(name).cell_index() for name in fillers])
        shapes.insert(iterator)
    return shapes


def nofill(number):
    return db.Region(top.begin_shapes_rec(layout.layer(number, NOFILL)))


filled = collections.Counter()


def fill(name, shapes, steps, room, space, shifts=((0, 0),)):
    """Tile the room with a cell of these shapes, once for each shift of the pattern by a share of its
    steps. Returns the tile count and the room left, which keeps the space from every tile."""
    cell = layout.create_cell(name)
    for (number, datatype), box in shapes:
        cell.shapes(layout.layer(number, datatype)).insert(db.DBox(*box))
    grid = um(0.005)
    for share_x, share_y in shifts:
        origin = db.Point(round(share_x * um(steps[0]) / grid) * grid, round(share_y * um(steps[1]) / grid) * grid)
        left, unfilled = db.Region(), db.Region()
        top.fill_region(room, cell.cell_index(), cell.bbox(), db.Vector(um(steps[0]), 0), db.Vector(0, um(steps[1])),
                        origin, left, db.Vector(um(space), um(space)), unfilled)
        # The pieces left are disjoint and each one is merged, so the next pass takes them as they are.
        # Merging them again cost about 2 s a pass on Metal2 of the routed chip.
        room = left + unfilled
        room.merged_semantics = False
    count = sum(instance.inst().size() for instance in cell.each_parent_inst())
    for (number, _), (left_x, bottom, right, top_y) in shapes:
        filled[number] += count * (right - left_x) * (top_y - bottom)
    return count, room


usable = inside_ring.sized(-um(6.0))

# ACTIV AND GATPOLY FILL
# A tile is an Activ square with a wide GatPoly bar across it, which ends 0.3 um beyond the square
# (GFil.j). The cells alone give too little GatPoly for GFil.g.
# Cells keep 1.2 um clear around their boxes (AFil.c, AFil.d, GFil.d, GFil.e) and bond pads 12 um (Pad.d1R).
room = usable - instance_boxes(layout.layer_indexes()).sized(um(1.2)) - instance_boxes([], pads).sized(um(12.0))
room -= nofill(ACTIV) + nofill(GATPOLY)
tile = [((ACTIV, FILLER), (0.3, 0.0, 3.7, 3.4)), ((GATPOLY, FILLER), (0.0, 0.3, 4.0, 3.1))]
count, _ = fill("fill_activ", tile, (5.0, 5.0), room, 0.0)
say(f"Activ and GatPoly fill: {count} tiles")

# METAL FILL
# Tiles keep their distance from the layer's metal (MFil.c, TM1Fil.c, TM2Fil.c) and from each other,
# the largest first and the smaller ones in what is left. Metal1 and Metal2 lose most room to the
# cells, the via stacks and the densest routing, so they come closer to the metal and add bars along
# the routing direction, to reach 35% globally and 25% in every window (M1.j, M2.j, M1Fil.h, M2Fil.h).
# Metal3 to Metal5 follow the same pattern since run r06, whose central spine of dense routing left
# 800 um windows of Metal2 to Metal4 under 25% with 1.0 um kept from the metal. On r06's database that
# brought Metal3 and Metal4 over 26% in every window, and Metal2 to 24.0% in the two worst, so Metal2 to
# Metal5 now keep 0.45 um from the metal and from each other (MFil.b and MFil.c ask 0.42 um).
# Every pattern stays on one grid for the whole die, because patterns aligned to each piece of room
# on its own came closer than MFil.b to each other. Each pattern is then repeated shifted by a share of
# its step in x and y, which fills most of the gaps that one grid misses: by half a step in x and in y
# on every layer up to Metal5.
# Run r11 left Metal2 at 24.95% in the window from (1200, 1200) at the core's centre (M2Fil.h) and
# Metal3 at 27.1% in the one from (1200, 800). Metal2 and Metal3 therefore also take bars across the
# routing direction and 1.0 x 2.4 um bars, and their bars and squares are repeated at every quarter
# step in x and y. On r11's routed chip that raised those two windows to 27.4% and 28.8%
# (runs/r12_fill_trial.py). Metal4 and Metal5 keep the half steps: Metal5 is at 59% of the die, close
# to its 60% maximum.
# metal: (distance to metal, [(width, height, step in x, step in y, shifts), ...]) in um and steps
HALF_STEPS = ((0, 0), (0.5, 0), (0, 0.5))
DIAGONAL = HALF_STEPS + ((0.5, 0.5),)
QUARTERS = tuple((x / 4, y / 4) for x in range(4) for y in range(4))
H = HALF_STEPS
METAL_FILL = {
    "Metal1": (0.5, [(3.6, 3.6, 4.4, 4.4, H), (4.4, 1.0, 5.0, 1.5, H), (1.0, 1.0, 1.5, 1.5, H)]),
    "Metal2": (0.45, [(3.6, 3.6, 4.4, 4.4, DIAGONAL), (1.0, 4.4, 1.45, 4.85, QUARTERS), (4.4, 1.0, 4.85, 1.45, QUARTERS),
                      (1.0, 2.4, 1.45, 2.85, QUARTERS), (1.0, 1.0, 1.45, 1.45, QUARTERS)]),
    "Metal3": (0.45, [(3.6, 3.6, 4.4, 4.4, DIAGONAL), (4.4, 1.0, 4.85, 1.45, QUARTERS), (1.0, 4.4, 1.45, 4.85, QUARTERS),
                      (1.0, 2.4, 1.45, 2.85, QUARTERS), (1.0, 1.0, 1.45, 1.45, QUARTERS)]),
    "Metal4": (0.45, [(3.6, 3.6, 4.4, 4.4, H), (1.0, 4.4, 1.45, 4.85, H), (1.0, 1.0, 1.45, 1.45, H)]),
    "Metal5": (0.45, [(3.6, 3.6, 4.4, 4.4, H), (4.4, 1.0, 4.85, 1.45, H), (1.0, 1.0, 1.45, 1.45, H)]),
    "TopMetal1": (3.1, [(8.0, 8.0, 11.1, 11.1, H[:1]), (5.0, 5.0, 8.1, 8.1, H[:1])]),
    "TopMetal2": (3.1, [(8.0, 8.0, 11.1, 11.1, H[:1]), (5.0, 5.0, 8.1, 8.1, H[:1])]),
}
# Least space between fill tiles (MFil.b, TM1Fil.b, TM2Fil.b)
FILL_SPACE = {"Metal1": 0.42, "Metal2": 0.42, "Metal3": 0.42, "Metal4": 0.42, "Metal5": 0.42, "TopMetal1": 3.0, "TopMetal2": 3.0}
for metal, (distance, tiles) in METAL_FILL.items():
    number = METALS[metal]
    layers = [layout.layer(number, DRAWING), layout.layer(number, PIN)]
    drawn = own_shapes(number) + instance_boxes(layers, masters - fillers) + filler_shapes(number)
    room = usable - drawn.sized(um(distance)) - nofill(number)
    counts = []
    for width, height, step_x, step_y, shifts in tiles:
        count, room = fill(f"fill_{metal.lower()}_{width:g}x{height:g}", [((number, FILLER), (0, 0, width, height))],
                           (step_x, step_y), room, distance, shifts)
        counts.append(str(count))
    say(f"{metal} fill: {' + '.join(counts)} tiles")

    # fill_region keeps the space only inside the piece of room that took a tile. Where a tile's margin and
    # a wire's keep-out left two pieces a fraction of a micron apart, a later tile came 0.34 um from an
    # earlier one (M2Fil.b, run r12). Tiles closer than the rule to another tile come out again.
    cells = [layout.cell(f"fill_{metal.lower()}_{width:g}x{height:g}").cell_index() for width, height, *_ in tiles]
    iterator = top.begin_shapes_rec(layout.layer(number, FILLER))
    iterator.max_depth = 1
    close = db.Region(iterator).merged().space_check(um(FILL_SPACE[metal])).polygons()
    removed = 0
    for marker in close.each():
        box = marker.bbox().enlarged(1, 1)
        while True:
            hits = [instance for instance in top.each_overlapping_inst(box) if instance.cell_index in cells]
            if not hits:
                break
            tile = layout.cell(hits[0].cell_index).bbox()
            filled[number] -= hits[0].size() * tile.width() * tile.height() * dbu * dbu
            hits[0].delete()
            removed += 1
    if removed:
        say(f"{metal} fill: {removed} tiles closer than {FILL_SPACE[metal]:g} um to another taken out")


# DENSITY
# Fill never overlaps drawn shapes, so its area adds to theirs. The drawn shapes are merged flat in
# tiles on four threads, which takes half the time of one hierarchical merge on the routed chip.
class AreaSum(db.TileOutputReceiver):
    def __init__(self):
        self.area = 0

    def put(self, ix, iy, tile, area, dbu, clip):
        self.area += area


area = die.area() * dbu * dbu
for name, number in ({"Activ": ACTIV, "GatPoly": GATPOLY} | METALS).items():
    drawn = AreaSum()
    processor = db.TilingProcessor()
    processor.input("drawn", top.begin_shapes_rec(layout.layer(number, DRAWING)))
    processor.output("sum", drawn)
    processor.dbu = dbu
    processor.tile_size(200, 200)
    processor.threads = 4
    processor.queue("_output(sum, drawn.area(_tile.bbox))")
    processor.execute(f"{name} area")
    say(f"{name} density {100 * (drawn.area * dbu * dbu + filled[number]) / area:.1f}%")

# WRITE
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.write_context_info = False
options.gds2_write_timestamps = False
layout.write(out_file, options)
say(f"wrote {out_file}")
