import re
import sys
import time

try:
    import pya
except ImportError:
    import klayout.db as pya


def setting(name, default=None):
    if name in globals():
        return globals()[name]
    for argument in sys.argv[1:]:
        key, _, value = argument.partition("=")
        if key == name:
            return value
    if default is None:
        sys.exit(f"error: no value for {name}")
    return default


input_file = setting("input")
output_file = setting("output")
top_name = setting("top")
fill_layers = setting("layers", "Activ,GatPoly,Metal2,Metal3,Metal4,Metal5").split(",")
margin = float(setting("margin", "2.0"))
macro_names = re.compile(setting("macros", r"RM_IHPSG13_\dP_\d+x\d+_c\d\w*|sg13g2_(IOPad|Filler|Corner)\w*|bondpad\w*"))

# metal fill, SG13G2 Layout Rules sections 5.18, 5.23 and 5.26
# passes of box width, height and pitch
# bars of minimum width come after the squares, because they fit the routing channels that squares leave half empty
lower_passes = [(2.0, 2.0, 2.7, 2.7), (1.0, 3.0, 1.5, 3.5), (3.0, 1.0, 3.5, 1.5), (1.0, 1.0, 1.5, 1.5)]
top_passes = [(6.0, 6.0, 9.0, 9.0), (5.0, 5.0, 8.0, 8.0)]
metal_rules = {
    "Metal1": {"layer": 8, "spacing": 0.42, "trans_spacing": 1.0, "fill_spacing": 0.5, "passes": lower_passes},
    "Metal2": {"layer": 10, "spacing": 0.42, "trans_spacing": 1.0, "fill_spacing": 0.5, "passes": lower_passes},
    "Metal3": {"layer": 30, "spacing": 0.42, "trans_spacing": 1.0, "fill_spacing": 0.5, "passes": lower_passes},
    "Metal4": {"layer": 50, "spacing": 0.42, "trans_spacing": 1.0, "fill_spacing": 0.5, "passes": lower_passes},
    "Metal5": {"layer": 67, "spacing": 0.42, "trans_spacing": 1.0, "fill_spacing": 0.5, "passes": lower_passes},
    "TopMetal1": {"layer": 126, "spacing": 3.0, "trans_spacing": 4.9, "fill_spacing": 3.0, "passes": top_passes},
    "TopMetal2": {"layer": 134, "spacing": 3.0, "trans_spacing": 4.9, "fill_spacing": 3.0, "passes": top_passes},
}

front_end_layers = [(1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0), (46, 21)]
boundary_layers = [(189, 0), (189, 4)]
edge_seal = (39, 0)
no_metal_fill = (160, 0)
grid = 0.005

started = time.time()
layout = pya.Layout()
layout.read(input_file)
top = layout.cell(top_name)
dbu = layout.dbu


def units(value):
    return int(round(value / dbu))


def log(text):
    print(f"{time.time() - started:7.1f} s  {text}", flush=True)


def indexes(pairs):
    found = [layout.find_layer(number, datatype) for number, datatype in pairs]
    return [index for index in found if index is not None]


def flat(number, datatype, skip=None):
    index = layout.find_layer(number, datatype)
    if index is None:
        return pya.Region()
    shapes = top.begin_shapes_rec(index)
    if skip:
        shapes.unselect_cells(skip)
    return pya.Region(shapes)


def uses(cell, pairs):
    return any(not cell.bbox(index).empty() for index in indexes(pairs))


# fill area
# inside a seal ring, Seal.b (section 6.10) keeps Activ 4.9 um from its rings, and all layers take that margin
# a block without one keeps its fill a margin inside the outline, where the parent's wires reach its pins
seal = flat(*edge_seal).merged()
if not seal.is_empty():
    area = seal.holes().sized(-units(4.9))
else:
    outline = pya.Region()
    for index in indexes(boundary_layers):
        outline += pya.Region(top.shapes(index))
    area = pya.Region(outline.bbox() if not outline.is_empty() else top.bbox()).sized(-units(margin))
log(f"read {input_file}, fill area {area.area() * dbu * dbu / 1e6:.3f} mm2")

# placed cells at this level
placed_cells = {}
placed_boxes = pya.Region()
for instance in top.each_inst():
    cell = instance.cell
    if cell.cell_index() not in placed_cells:
        placed_cells[cell.cell_index()] = not uses(cell, [edge_seal]) and bool(
            macro_names.fullmatch(cell.name) or uses(cell, front_end_layers + boundary_layers))
    if placed_cells[cell.cell_index()]:
        placed_boxes.insert(instance.bbox())
placed_boxes.merge()

# the kit's memories and pads at any depth
macro_lists = {}


def find_macros(cell):
    if cell.cell_index() in macro_lists:
        return macro_lists[cell.cell_index()]
    found = []
    for instance in cell.each_inst():
        child = instance.cell
        if macro_names.fullmatch(child.name):
            found.append((child, instance.bbox()))
            continue
        inner = find_macros(child)
        for transformation in instance.cell_inst.each_cplx_trans() if inner else []:
            found += [(master, box.transformed(transformation)) for master, box in inner]
    macro_lists[cell.cell_index()] = found
    return found


macro_boxes = {}
masters = set()
for master, box in find_macros(top):
    masters.add(master.name)
    for name, rules in metal_rules.items():
        if uses(master, [(rules["layer"], 0)]):
            macro_boxes.setdefault(name, pya.Region()).insert(box)
macro_pattern = "{" + ",".join(sorted(masters)) + "}" if masters else None
log(f"{placed_boxes.count()} regions of placed cells, macros {', '.join(sorted(masters))}")

scratch = layout.create_cell("FILL_SCRATCH")


def place(region, shapes, size, pitch, space):
    # one pass, which returns the part of the region left free and at least space away from the new fill
    unit = layout.create_cell("FILL_UNIT")
    for (number, datatype), box in shapes:
        unit.shapes(layout.layer(number, datatype)).insert(box)
    remaining = pya.Region()
    region.fill(scratch, unit.cell_index(), pya.Box(0, 0, size[0], size[1]), pya.Vector(pitch[0], 0),
                pya.Vector(0, pitch[1]), None, remaining, pya.Vector(space, space))

    # the fill picks its own origin for each polygon, so every unit is snapped to the manufacturing grid
    step = units(grid)
    count = 0
    for (number, datatype), _ in shapes:
        index = layout.layer(number, datatype)
        target = top.shapes(index)
        iterator = scratch.begin_shapes_rec(index)
        while not iterator.at_end():
            box = iterator.shape().box.transformed(iterator.trans())
            x = int(round(box.left / step)) * step
            y = int(round(box.bottom / step)) * step
            target.insert(box.moved(x - box.left, y - box.bottom))
            count += 1
            iterator.next()
    scratch.clear_insts()
    unit.delete()
    return remaining, count // len(shapes)


def clean(number, distance):
    # units from neighbouring polygons of the fill area can meet corner to corner, so both of a pair that ends up
    # closer than the fill spacing are dropped
    index = layout.layer(number, 22)
    shapes = top.shapes(index)
    markers = pya.Region(shapes).space_check(units(distance)).polygons(1)
    if markers.is_empty():
        return 0
    boxes = pya.Region(shapes)
    boxes.merged_semantics = False
    close = set(str(polygon.bbox()) for polygon in boxes.interacting(markers).each())
    doomed = [shape for shape in shapes.each() if str(shape.bbox()) in close]
    for shape in doomed:
        shapes.erase(shape)
    return len(doomed)


# Activ and GatPoly, sections 5.6 and 5.9
# both stay 1.5 um outside every placed cell, the widest of AFil.c, d, e, i and GFil.d, e, f
activ = "Activ" in fill_layers
poly = "GatPoly" in fill_layers
if activ or poly:
    blocked = placed_boxes.sized(units(1.5))
    for index in indexes(front_end_layers):
        blocked += pya.Region(top.shapes(index)).sized(units(1.5))
    blocked += flat(1, 23) + flat(5, 23)
    region = (area - blocked).sized(-units(grid))

    # Activ:filler and GatPoly:filler side by side, 1.1 um apart (AFil.c, GFil.d), in rows 0.8 um apart (GFil.c)
    for edge in (4.0, 2.0):
        shapes = []
        if activ:
            shapes.append(((1, 22), pya.Box(0, 0, units(edge), units(edge))))
        if poly:
            left = units(edge + 1.1) if activ else 0
            shapes.append(((5, 22), pya.Box(left, 0, left + units(edge), units(edge))))
        width = units(2 * edge + 1.1) if activ and poly else units(edge)
        region, count = place(region, shapes, (width, units(edge)), (width + units(1.1), units(edge + 0.8)),
                              units(1.1 + 2 * grid))
        log(f"front end, {edge} um boxes: {count} of each, {count * edge * edge / 1e6:.3f} mm2 each")
    dropped = (clean(1, 0.42) if activ else 0) + (clean(5, 0.8) if poly else 0)
    log(f"front end, {dropped} boxes dropped for spacing")

# metals, kept from every drawn shape and from fill already there
# the kit's memories and the pads get none on the layers that they use
trans = flat(26, 0)
for name in fill_layers:
    if name not in metal_rules:
        continue
    rules = metal_rules[name]
    number = rules["layer"]
    drawn = pya.Region()
    for datatype in (0, 2, 24):
        drawn += flat(number, datatype, macro_pattern)
    blocked = drawn.sized(units(rules["spacing"])) + trans.sized(units(rules["trans_spacing"]))

    # fill already there is kept 1 um away, so that a top-up goes between routes and not between the kit's fill
    # boxes, where it would push the global density past 60% (M1.k to M5.k)
    existing = flat(number, 22, macro_pattern)
    blocked += existing.sized(units(max(rules["spacing"], 1.0)))
    blocked += flat(number, 23) + flat(*no_metal_fill)
    if name in macro_boxes:
        blocked += macro_boxes[name].sized(units(rules["spacing"]))
    region = (area - blocked).sized(-units(grid))
    free = region.area()

    total = 0
    for width, height, pitch_x, pitch_y in rules["passes"]:
        box = pya.Box(0, 0, units(width), units(height))
        region, count = place(region, [((number, 22), box)], (units(width), units(height)),
                              (units(pitch_x), units(pitch_y)), units(rules["fill_spacing"] + 2 * grid))
        total += count * width * height
    dropped = clean(number, rules["spacing"])
    log(f"{name}: {total / 1e6:.3f} mm2 of fill in {free * dbu * dbu / 1e6:.3f} mm2 free, {dropped} boxes dropped")

scratch.delete()
layout.write(output_file)
log(f"wrote {output_file}")
