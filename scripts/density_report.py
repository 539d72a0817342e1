#!/usr/bin/env python3
import argparse
import json
import multiprocessing
import os
import sys
import time

import klayout.db as db

# DENSITY RULES
# Limits are read from the kit's rule values, under the keys that its density deck uses. Each layer is
# drawn plus filler, less slits, as the deck counts it.
RULE_FILES = ["libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json",
              "libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json"]

LAYERS = [
    # name, added layers, subtracted layers, global rules, window rules, window size key
    ("Activ", [(1, 0), (1, 20), (1, 22)], [], [("AFil.g", "AFil_g", "min"), ("AFil.g1", "AFil_g1", "max")],
     [("AFil.g2", "AFil_g2", "min"), ("AFil.g3", "AFil_g3", "max")], "AFil_g_w"),
    ("GatPoly", [(5, 0), (5, 22)], [], [("GFil.g", "GFil_g", "min")], [], None),
    ("Metal1", [(8, 0), (8, 22)], [(8, 24)], [("M1.j", "M1_j", "min"), ("M1.k", "M1_k", "max")],
     [("M1Fil.h", "MFil_h", "min"), ("M1Fil.k", "MFil_k", "max")], "MFil_h_w"),
]
for number, layer in enumerate([10, 30, 50, 67], start=2):
    LAYERS.append((f"Metal{number}", [(layer, 0), (layer, 22)], [(layer, 24)],
                   [(f"M{number}.j", "Mn_j", "min"), (f"M{number}.k", "Mn_k", "max")],
                   [(f"M{number}Fil.h", "MFil_h", "min"), (f"M{number}Fil.k", "MFil_k", "max")], "MFil_h_w"))
LAYERS += [
    ("TopMetal1", [(126, 0), (126, 22)], [(126, 24)], [("TM1.c", "TM1_c", "min"), ("TM1.d", "TM1_d", "max")], [], None),
    ("TopMetal2", [(134, 0), (134, 22)], [(134, 24)], [("TM2.c", "TM2_c", "min"), ("TM2.d", "TM2_d", "max")], [], None),
]

# TopMetal2 belongs to the chip, whose straps and fill cross the block, so it is reported only.
CHIP_LAYERS = {"TopMetal2"}


def read_rules(pdk):
    rules = {}
    for name in RULE_FILES:
        with open(os.path.join(pdk, name)) as handle:
            rules.update(json.load(handle)["drc_rules"])
    return rules


def window_starts(low, high, size, step):
    # Full windows from the low edge at half-window steps, and one flush with the high edge, as the
    # kit's deck places them. A side shorter than a window is one window.
    if high - low <= size:
        return [(low, high)]
    count = 1 + (high - low - size) // step
    starts = [low + index * step for index in range(count)]
    if starts[-1] + size < high:
        starts.append(high - size)
    return [(start, start + size) for start in starts]


# LAYER AREAS
# Each layer is clipped to the tiles between all window edges, and a window's area is the sum of its
# tiles, so that every shape is merged only once.
def measure(job):
    gds, top_name, layer, x_edges, y_edges = job
    name, added, removed = layer[0], layer[1], layer[2]
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    indexes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        indexes.setdefault((info.layer, info.datatype), []).append(index)

    areas = {}
    for column in range(len(x_edges) - 1):
        for row in range(len(y_edges) - 1):
            tile = db.Box(x_edges[column], y_edges[row], x_edges[column + 1], y_edges[row + 1])
            material = db.Region()
            for spec in added:
                for index in indexes.get(spec, []):
                    material.insert(top.begin_shapes_rec_overlapping(index, tile))
            for spec in removed:
                for index in indexes.get(spec, []):
                    material -= db.Region(top.begin_shapes_rec_overlapping(index, tile))
            areas[(column, row)] = (material & db.Region(tile)).area()
    return name, areas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top")
    parser.add_argument("--pdk", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2"))
    parser.add_argument("--json", help="write every figure to this file")
    parser.add_argument("--windows", action="store_true", help="print every window")
    parser.add_argument("--maxima-only", action="store_true",
                        help="judge only the maximum rules and list the minimum rules as fill still owed")
    args = parser.parse_args()
    started = time.time()

    rules = read_rules(args.pdk)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top) if args.top else layout.top_cell()
    if top is None:
        print(f"ERROR: no top cell {args.top} in {args.gds}")
        return 1
    dbu = layout.dbu

    # CHIP AREA
    # As in the deck: the prBoundary drawing, else the seal ring's boundary, else the layout's extent
    chip = top.bbox()
    chip_area = chip.area()
    for spec in [(189, 0), (39, 4)]:
        index = layout.find_layer(*spec)
        outline = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
        if not outline.is_empty():
            chip = outline.bbox()
            chip_area = outline.area()
            break

    # WINDOWS
    windows = {}
    for layer in LAYERS:
        if layer[5]:
            size = int(round(rules[layer[5]] / dbu))
            windows[layer[5]] = [(x, y) for x in window_starts(chip.left, chip.right, size, size // 2)
                                 for y in window_starts(chip.bottom, chip.top, size, size // 2)]
    x_edges = sorted({chip.left, chip.right} | {edge for key in windows for window in windows[key] for edge in window[0]})
    y_edges = sorted({chip.bottom, chip.top} | {edge for key in windows for window in windows[key] for edge in window[1]})

    # MEASUREMENT
    jobs = [(args.gds, top.name, layer, x_edges, y_edges) for layer in LAYERS]
    processes = min(len(jobs), len(os.sched_getaffinity(0)))
    with multiprocessing.Pool(processes) as pool:
        measured = dict(pool.map(measure, jobs))

    # CHECKS
    figures = {"gds": args.gds, "chip_um": [chip.left * dbu, chip.bottom * dbu, chip.right * dbu, chip.top * dbu],
               "layers": {}}
    failures = []
    fill_owed = []
    print(f"chip {chip.to_dtype(dbu)}, {chip_area * dbu * dbu:.0f} um2")
    print(f"{'layer':<10} {'global %':>9} {'limits %':>12} {'window min %':>13} {'window max %':>13} {'limits %':>12}  result")
    for name, _, _, global_rules, window_rules, window_key in LAYERS:
        tiles = measured[name]
        total = sum(tiles.values())
        density = total / chip_area
        judged = name not in CHIP_LAYERS
        failed = []
        for rule, key, sense in global_rules:
            if (sense == "min" and density < rules[key]) or (sense == "max" and density > rules[key]):
                failed.append((sense, f"{rule} global {100 * density:.2f} % against {sense} {100 * rules[key]:.0f} %"))

        window_figures = []
        for (x_low, x_high), (y_low, y_high) in windows.get(window_key, []):
            area = sum(value for (column, row), value in tiles.items()
                       if x_low <= x_edges[column] and x_edges[column + 1] <= x_high
                       and y_low <= y_edges[row] and y_edges[row + 1] <= y_high)
            ratio = area / ((x_high - x_low) * (y_high - y_low))
            window_figures.append({"window_um": [x_low * dbu, y_low * dbu, x_high * dbu, y_high * dbu], "density": ratio})
            for rule, key, sense in window_rules:
                if (sense == "min" and ratio < rules[key]) or (sense == "max" and ratio > rules[key]):
                    failed.append((sense, f"{rule} window ({x_low * dbu:.2f}, {y_low * dbu:.2f}) {100 * ratio:.2f} % "
                                          f"against {sense} {100 * rules[key]:.0f} %"))

        bounds = {sense: f"{100 * rules[key]:.0f}" for _, key, sense in global_rules}
        limits = f"{bounds.get('min', '-')}/{bounds.get('max', '-')}"
        window_limits = "/".join(f"{100 * rules[key]:.0f}" for _, key, _ in window_rules) or "-"
        low = min((w["density"] for w in window_figures), default=None)
        high = max((w["density"] for w in window_figures), default=None)
        # Fill at the chip can raise a layer to its minimum, never bring it down to its maximum
        owed = [text for sense, text in failed if sense == "min" and args.maxima_only]
        broken = [text for sense, text in failed if not (sense == "min" and args.maxima_only)]
        result = ("chip layer, not judged" if not judged else "FAIL" if broken else "fill owed" if owed else "pass")
        print(f"{name:<10} {100 * density:9.2f} {limits:>12} "
              f"{'-' if low is None else f'{100 * low:.2f}':>13} {'-' if high is None else f'{100 * high:.2f}':>13} "
              f"{window_limits:>12}  {result}")
        if args.windows:
            for window in window_figures:
                x_low, y_low, x_high, y_high = window["window_um"]
                print(f"    window ({x_low:.2f}, {y_low:.2f}) to ({x_high:.2f}, {y_high:.2f}): {100 * window['density']:.2f} %")
        figures["layers"][name] = {"area_um2": total * dbu * dbu, "density": density, "windows": window_figures,
                                   "judged": judged, "failed": broken, "fill_owed": owed}
        if judged:
            failures += [f"{name}: {text}" for text in broken]
            fill_owed += [f"{name}: {text}" for text in owed]

    if args.json:
        with open(args.json, "w") as handle:
            json.dump(figures, handle, indent=1)
    for text in fill_owed:
        print(f"fill owed: {text}")
    for text in failures:
        print(f"ERROR: {text}")
    print(f"{'FAIL' if failures else 'PASS'}: {len(failures)} density rules broken, {time.time() - started:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
