# TopMetal2 spacing rule TM2.bR measured on a GDS (klayout -b -r tm2_spacing.py -rd gds=FILE -rd top=CELL)
#
# TM2.bR is one of the kit's recommended rules, which the kit's DRC deck runs only on request: two
# TopMetal2 lines stand at least 5.0 um apart where one of them is wider than 5.0 um and they run in
# parallel for more than 50.0 um. The measurement follows the rule's text: TopMetal2 drawing (134/0)
# outside inductor areas (IND, 27/0), wide parts found by shrinking and regrowing by half the width,
# then every TopMetal2 space under 5 um whose projection exceeds 50 um and that has an edge on a wide part.
# Prints the shape count and each violation, and ends with one PASS or FAIL line.

import sys
import klayout.db as db

SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0


def fail(message):
    print(f"tm2-spacing: FAIL, {message}")
    sys.exit(1)


def main():
    path = globals().get("gds")
    if not path:
        fail("no GDS given (-rd gds=FILE)")
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:  # unreadable file
        fail(f"cannot read {path}: {error}")
    top_name = globals().get("top")
    top = layout.cell(top_name) if top_name else layout.top_cell()
    if top is None:
        fail(f"no top cell {top_name} in {path}")
    dbu = layout.dbu
    tm2_index = layout.find_layer(134, 0)
    ind_index = layout.find_layer(27, 0)
    tm2 = db.Region(top.begin_shapes_rec(tm2_index)) if tm2_index is not None else db.Region()
    ind = db.Region(top.begin_shapes_rec(ind_index)) if ind_index is not None else db.Region()
    tm2.merge()
    lines = tm2 - ind
    half = int(round(WIDE_UM / 2.0 / dbu))
    wide = lines.sized(-half).sized(half)
    # Every TopMetal2 space under 5 um with more than 50 um of parallel run, kept where one of its
    # edges lies on a wide part
    close = tm2.space_check(int(round(SPACE_UM / dbu)), False, db.Metrics.Euclidian, None,
                            int(round((RUN_UM + 0.001) / dbu)), None)
    wide_edges = wide.edges()
    pairs = db.EdgePairs()
    for pair in close.each():
        if not (db.Edges([pair.first]) & wide_edges).is_empty() or \
                not (db.Edges([pair.second]) & wide_edges).is_empty():
            pairs.insert(pair)
    print(f"tm2-spacing: {top.name} in {path}")
    print(f"tm2-spacing: TopMetal2 polygons {tm2.count()}, wide parts {wide.count()}")
    for pair in pairs.each():
        box = pair.bbox()
        print(f"tm2-spacing: violation at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to "
              f"({box.right * dbu:.3f}, {box.top * dbu:.3f}), "
              f"space {pair.distance() * dbu:.3f} um < {SPACE_UM} um")
    count = pairs.count()
    if count:
        fail(f"{count} TM2.bR violations")
    print(f"tm2-spacing: PASS, 0 TM2.bR violations ({tm2.count()} TopMetal2 polygons measured)")


main()
