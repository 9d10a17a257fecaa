#!/usr/bin/env python3
import argparse
import sys

import klayout.db as kdb

# TM2.bR
SPACE_UM = 5.0
WIDTH_UM = 5.0                      # one of the two lines wider than this
RUN_UM = 50.0                       # side by side for longer than this
SEARCH_UM = 100.0                   # reach of the spacing figures


def fail(message):
    print(f"FAIL  tm2_spacing        {message}")
    print("tm2 checks: 0 passed, 1 failed")
    sys.exit(1)


def widest(region, dbu):
    # Boxes give their width at once. Any other polygon is opened by ever larger halves until
    # nothing stays, which gives its width to within one database unit.
    best = 0
    for polygon in region.each():
        box = polygon.bbox()
        if polygon.is_box():
            best = max(best, min(box.width(), box.height()))
            continue
        single = kdb.Region(polygon)
        low, high = 0, min(box.width(), box.height()) // 2 + 1
        while high - low > 1:
            half = (low + high) // 2
            if single.sized(-half).sized(half).is_empty():
                high = half
            else:
                low = half
        best = max(best, 2 * high)
    return best * dbu


def smallest(pairs, dbu):
    distances = [pair.distance() for pair in pairs.each()]
    return min(distances) * dbu if distances else None


def figure(value):
    return "none" if value is None else f"{value:.3f} um"


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--layer", default="134/0", help="TopMetal2 drawing, layer/datatype")
parser.add_argument("--top", help="top cell, where the file has several")
args = parser.parse_args()

layout = kdb.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"{args.gds} cannot be read: {str(error).splitlines()[0]}")

if args.top:
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.gds}")
else:
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{len(tops)} top cells in {args.gds}, name one with --top")
    top = tops[0]

layer_number, datatype = (int(part) for part in args.layer.split("/"))
index = layout.find_layer(layer_number, datatype)
if index is None:
    fail(f"no layer {args.layer} in {args.gds}")
tm2 = kdb.Region(top.begin_shapes_rec(index))
shapes = tm2.count()
tm2.merge()
if tm2.is_empty():
    fail(f"layer {args.layer} is empty in {top.name}")

dbu = layout.dbu
space = round(SPACE_UM / dbu)
half_width = round(WIDTH_UM / 2 / dbu)
run = round(RUN_UM / dbu) + 1
search = round(SEARCH_UM / dbu)

# WIDE LINES
# Opening by half the width keeps only what is wider than the width, since a line of exactly
# that width shrinks to nothing.
wide = tm2.sized(-half_width).sized(half_width)

# SPACING AT LONG PARALLEL RUNS
violations = tm2.separation_check(wide, space, False, kdb.Metrics.Euclidian, None, run, None)
near_wide = tm2.separation_check(wide, search, False, kdb.Metrics.Euclidian, None, run, None) \
    if not wide.is_empty() else kdb.EdgePairs()
near_any = tm2.space_check(search, False, kdb.Metrics.Euclidian, None, run, None)

print(f"TopMetal2 {args.layer} in {top.name}: {shapes} shapes, {tm2.count()} after merging")
print(f"widest TopMetal2 strap: {widest(tm2, dbu):.3f} um")
print(f"smallest spacing to a line over {WIDTH_UM} um wide, run over {RUN_UM} um: "
      f"{figure(smallest(near_wide, dbu))}"
      + ("" if not wide.is_empty() else f" (no line over {WIDTH_UM} um)"))
print(f"smallest spacing of any TopMetal2 lines, run over {RUN_UM} um: {figure(smallest(near_any, dbu))}")

if violations.count():
    places = []
    for pair in list(violations.each())[:5]:
        box = pair.bbox()
        places.append(f"({box.left * dbu:.2f} {box.bottom * dbu:.2f} {box.right * dbu:.2f} {box.top * dbu:.2f})"
                      f" {pair.distance() * dbu:.3f} um")
    print(f"FAIL  tm2_spacing        TM2.bR: {violations.count()} places under {SPACE_UM} um: {', '.join(places)}")
    print("tm2 checks: 0 passed, 1 failed")
    sys.exit(1)
print(f"PASS  tm2_spacing        TM2.bR: no spacing under {SPACE_UM} um")
print("tm2 checks: 1 passed, 0 failed")
