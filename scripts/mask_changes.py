#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# A metal-only change may redraw the routing in Metal1 to Metal5 and Via1 to Via4. Only the drawing
# datatype of those layers may differ, because their pin and text datatypes carry the block's ports,
# which stay, and every other layer is a base layer or belongs to the grid.
CHANGEABLE = {f"{name}.drawing" for name in
              ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4")}


def layer_names(path):
    names = {}
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"cannot read the layer properties {path}: {error}")
    for properties in root.iter("properties"):
        name = properties.findtext("name")
        match = re.match(r"^(\d+)/(\d+)", properties.findtext("source") or "")
        if name and match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name)
    missing = CHANGEABLE - set(names.values())
    if missing:
        sys.exit(f"{path} does not name {', '.join(sorted(missing))}")
    return names


def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"cannot read {path}: {error}")
    if top_name:
        if not layout.has_cell(top_name):
            sys.exit(f"{path} has no cell {top_name}")
        return layout, layout.cell(top_name)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{path} has {len(tops)} top cells; name one with --top")
    return layout, tops[0]


def layer_keys(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}


def texts(cell, layer):
    return collections.Counter((shape.text_string, str(shape.text_trans))
                               for shape in cell.shapes(layer).each(db.Shapes.STexts))


def instances(cell, top_name=None):
    return collections.Counter((instance.cell.name, str(instance.cplx_trans), instance.na, instance.nb,
                                str(instance.a), str(instance.b))
                               for instance in cell.each_inst()
                               if top_name is None or is_library_cell(instance.cell.name, top_name))


# Library cells are compared by their own shapes, labels and instances, so a difference is found once,
# in the cell that holds it
def cell_differs(old_layout, old_cell, new_layout, new_cell, keys):
    for key in keys:
        old_layer = old_layout.layer(*key)
        new_layer = new_layout.layer(*key)
        if not (db.Region(old_cell.shapes(old_layer)) ^ db.Region(new_cell.shapes(new_layer))).is_empty():
            return True
        if texts(old_cell, old_layer) != texts(new_cell, new_layer):
            return True
    return instances(old_cell) != instances(new_cell)


def is_library_cell(name, top_name):
    # The DEF reader writes each routing via as a cell of its own, named VIA_*
    return name != top_name and not name.startswith("VIA_")


def main():
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="GDS of the release")
    parser.add_argument("new", help="GDS of the change")
    parser.add_argument("--top", help="top cell, if not the only one")
    parser.add_argument("--layers", default=f"{pdk_root}/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp",
                        help="layer properties that name each GDS layer and datatype")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--report", help="write the mask-change list here")
    args = parser.parse_args()

    started = time.time()
    names = layer_names(args.layers)
    old_layout, old_top = read_layout(args.old, args.top)
    new_layout, new_top = read_layout(args.new, args.top)
    if old_top.name != new_top.name:
        sys.exit(f"top cells differ: {old_top.name} and {new_top.name}")
    if abs(old_layout.dbu - new_layout.dbu) > 1e-9:
        sys.exit(f"database units differ: {old_layout.dbu} and {new_layout.dbu} um")
    keys = sorted(layer_keys(old_layout) | layer_keys(new_layout))

    # FLAT COMPARISON
    # Deep regions keep the cell hierarchy, so the unchanged cells are compared once each
    store = db.DeepShapeStore()
    store.threads = args.threads
    rows = []
    for key in keys:
        old_layer = old_layout.layer(*key)
        new_layer = new_layout.layer(*key)
        difference = (db.Region(old_top.begin_shapes_rec(old_layer), store)
                      ^ db.Region(new_top.begin_shapes_rec(new_layer), store))
        labels = texts(old_top, old_layer)
        labels.subtract(texts(new_top, new_layer))
        label_count = sum(abs(count) for count in labels.values())
        if difference.is_empty() and label_count == 0:
            continue
        name = names.get(key, "unnamed")
        rows.append((name, key, difference.count(), difference.area() * old_layout.dbu ** 2, label_count,
                     name in CHANGEABLE))

    # LIBRARY CELLS
    old_cells = {old_layout.cell(index).name: old_layout.cell(index) for index in old_top.called_cells()}
    new_cells = {new_layout.cell(index).name: new_layout.cell(index) for index in new_top.called_cells()}
    library = sorted(name for name in set(old_cells) | set(new_cells) if is_library_cell(name, old_top.name))
    changed_cells = []
    for name in library:
        if name not in old_cells:
            changed_cells.append(f"{name} (only in {args.new})")
        elif name not in new_cells:
            changed_cells.append(f"{name} (only in {args.old})")
        elif cell_differs(old_layout, old_cells[name], new_layout, new_cells[name], keys):
            changed_cells.append(name)

    # Placed library cells are listed to explain a base-layer difference
    placed = instances(old_top, old_top.name)
    placed.subtract(instances(new_top, old_top.name))
    moved = sorted({entry[0] for entry, count in placed.items() if count != 0})
    moved_count = sum(abs(count) for count in placed.values())

    # REPORT
    forbidden = [row for row in rows if not row[5]]
    lines = [
        f"old {args.old}",
        f"new {args.new}",
        "",
        f"{'layer':<20} {'gds':>7} {'polygons':>9} {'area um2':>12} {'labels':>7}  change",
    ]
    for name, key, polygons, area, labels, allowed in rows:
        lines.append(f"{name:<20} {key[0]:>4}/{key[1]:<2} {polygons:>9} {area:>12.3f} {labels:>7}  "
                     f"{'allowed' if allowed else 'NOT ALLOWED'}")
    if not rows:
        lines.append("no layer differs")
    lines.append("")
    lines.append(f"library cells compared {len(library)}, differing {len(changed_cells)}"
                 + (f": {', '.join(changed_cells)}" if changed_cells else ""))
    lines.append(f"library cell placements found in one layout only {moved_count}"
                 + (f" ({', '.join(moved[:10])})" if moved else ""))
    lines.append("changed layers: " + (", ".join(f"{row[0]} ({row[1][0]}/{row[1][1]})" for row in rows) or "none"))
    failures = []
    if forbidden:
        failures.append("layers other than Metal1 to Metal5 and Via1 to Via4 differ: "
                        + ", ".join(row[0] for row in forbidden))
    if changed_cells:
        failures.append("library cells differ")
    lines.append(f"MASK CHANGES FAIL: {'; '.join(failures)}" if failures else "MASK CHANGES PASS")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    print(f"compared {len(keys)} layers and {len(library)} library cells in {time.time() - started:.0f} s "
          f"(--threads {args.threads})")
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
