#!/usr/bin/env python3
import argparse
import fnmatch
import sys
import time

import klayout.db as db

GRID = 0.005                      # manufacturing grid

# FILL LAYERS
# Sizes are in um. Each layer is filled in passes, the largest shape first, and each pass keeps the
# layer's fill spacing to the fill already drawn. Clearance is the distance to drawn shapes and to the
# die edge, where a neighbour's shapes may lie.
FILL = [
    # name, drawn layer, clearance, fill spacing, clearance to TRANS, passes (width, height)
    ("Activ", 1, 1.1, 0.6, 1.0, [(4.8, 4.8), (1.6, 1.6)]),
    ("Metal1", 8, 0.8, 0.5, 1.0, [(5.0, 5.0), (2.0, 2.0), (3.0, 1.0), (1.0, 1.0)]),
    ("Metal2", 10, 0.5, 0.5, 1.0, [(5.0, 5.0), (2.0, 2.0), (1.0, 3.0), (1.0, 1.0)]),
    ("Metal3", 30, 0.8, 0.5, 1.0, [(5.0, 5.0), (2.0, 2.0), (3.0, 1.0), (1.0, 1.0)]),
    ("Metal4", 50, 1.0, 1.0, 1.0, [(4.0, 4.0), (2.0, 2.0)]),
    ("Metal5", 67, 1.0, 1.0, 1.0, [(4.0, 4.0), (2.0, 2.0)]),
    ("TopMetal1", 126, 3.0, 3.2, 4.9, [(5.0, 10.0)]),
]
FILL_DATATYPE = 22
NOFILL_DATATYPE = 23
METAL_DATATYPES = [0, 2]          # drawing and pin
NO_METAL_FILL = (160, 0)          # NoMetFiller
TRANS = (26, 0)

# Activ fill keeps clear of every cell, since no device layer may be drawn over one. A cell's box
# holds its NWell, Activ, GatPoly and Cont, and the clearance covers AFil.c, AFil.d and AFil.e. Device
# shapes drawn in the top cell itself are kept clear of in the same way.
DEVICE_LAYERS = [(1, 0), (5, 0), (6, 0), (31, 0)]

# Macros draw Metal1 to Metal4 over their whole outline, which is closed to fill on those layers.
MACRO_LAYERS = {8, 10, 30, 50}


def units(value, dbu):
    return int(round(value / dbu))


def top_level(layout, top, specs):
    region = db.Region()
    for layer, datatype in specs:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region.insert(top.shapes(index))
    return region.merged()


def flat(layout, top, specs, skip_cells=()):
    region = db.Region()
    for layer, datatype in specs:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        if skip_cells:
            shapes.unselect_cells(list(skip_cells))
        region.insert(shapes)
    return region.merged()


def fill_pass(region, width, height, spacing, dbu):
    scratch = db.Layout()
    scratch.dbu = dbu
    target = scratch.create_cell("FILL")
    pattern = scratch.create_cell("PATTERN")
    layer = scratch.layer(1, 0)
    pattern.shapes(layer).insert(db.Box(0, 0, units(width, dbu), units(height, dbu)))

    # The footprint is the shape grown by half the spacing, so neighbouring footprints keep the fill
    # spacing, and the region is grown by the same amount so that the shape itself may reach its edge.
    half = units(spacing, dbu) // 2
    footprint = db.Box(-half, -half, units(width, dbu) + half, units(height, dbu) + half)
    pieces = region.sized(half).decompose_convex_to_region()
    target.fill_region(pieces, pattern.cell_index(), footprint,
                       db.Vector(footprint.width(), 0), db.Vector(0, footprint.height()),
                       None, None, db.Vector(), None)
    target.flatten(True)
    return db.Region(target.shapes(layer))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top")
    parser.add_argument("--macro", action="append", required=True, help="cell name pattern of a hard macro")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    started = time.time()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top) if args.top else layout.top_cell()
    if top is None:
        print(f"ERROR: no top cell {args.top} in {args.gds}")
        return 1
    dbu = layout.dbu
    grid = units(GRID, dbu)
    die = top.bbox()

    # KEEP-OUTS
    cells = db.Region()
    macros = db.Region()
    macro_cells = set()
    for instance in top.each_inst():
        name = instance.cell.name
        if any(fnmatch.fnmatch(name, pattern) for pattern in args.macro):
            macros.insert(instance.bbox())
            macro_cells.add(instance.cell_index)
        if not name.startswith("VIA"):
            cells.insert(instance.bbox())
    if macros.is_empty():
        print(f"ERROR: no instance matches {' '.join(args.macro)}")
        return 1
    trans = flat(layout, top, [TRANS])
    no_metal_fill = flat(layout, top, [NO_METAL_FILL])

    # FILL
    print(f"{'layer':<10} {'passes':>6} {'shapes':>8} {'area um2':>11} {'seconds':>8}")
    for name, layer, clearance, spacing, trans_clearance, passes in FILL:
        layer_started = time.time()
        keep = units(clearance, dbu)
        inside = db.Region(die.enlarged(-keep, -keep))
        if name == "Activ":
            blocked = cells.sized(keep) + top_level(layout, top, DEVICE_LAYERS).sized(keep)
        else:
            inside_macros = layer in MACRO_LAYERS
            drawn = flat(layout, top, [(layer, datatype) for datatype in METAL_DATATYPES],
                         macro_cells if inside_macros else ())
            blocked = drawn.sized(keep) + no_metal_fill
            if inside_macros:
                blocked += macros.sized(keep)
        blocked += trans.sized(units(trans_clearance, dbu))
        blocked += flat(layout, top, [(layer, NOFILL_DATATYPE)])
        blocked += flat(layout, top, [(layer, FILL_DATATYPE)]).sized(units(spacing, dbu))
        region = (inside - blocked).snapped(grid, grid)

        drawn_fill = db.Region()
        for width, height in passes:
            shapes = fill_pass(region, width, height, spacing, dbu)
            drawn_fill += shapes
            region -= shapes.sized(units(spacing, dbu))

        target = layout.layer(layer, FILL_DATATYPE)
        top.shapes(target).insert(drawn_fill)
        print(f"{name:<10} {len(passes):>6} {drawn_fill.count():>8} {drawn_fill.area() * dbu * dbu:>11.0f} "
              f"{time.time() - layer_started:>8.1f}", flush=True)

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"wrote {args.out} in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
