#!/usr/bin/env python3
"""Spacing at short edges on M2, M3, M8 and M9 of a final GDS.

The flow's KLayout deck codes the ASAP7 layout rules M2.S.1 to M2.S.5,
M3.S.1 to M3.S.5, M8.S.2 and M9.S.2 by the lengths of the two edges that
face each other. Its filter drops every marker that touches an edge of
the excluded length class, and the edge-pair marker of a gap always
touches the ends and sides of the shapes around it, so on wires these
rules mark nothing. This check measures those gaps over the whole die
and stands in for the rules until the deck marks them.

Rules, as the deck's rule texts state them (edge lengths of the merged
shapes, gaps measured between facing edges, projection metric):

  M2, M3  S.1    both edges over 36 nm              18 nm
          S.2    one edge over 36 nm, one not       25 nm
          S.3    both edges 24 to 36 nm             27 nm
          S.4-5  both edges 24 nm or less           31 nm
          S.3    one edge under 24 nm, the other    27 nm (the rule texts
                 24 to 36 nm                              leave this pair out;
                                                          read here as S.3)
  M8, M9  S.2    one edge under 80 nm, one 80 nm    43 nm
                 or longer

Corner-to-corner gaps (S.6) are not measured here. M1 is not measured:
its shapes are the standard cells' own layout and their rails.

Usage: check_short_edges.py GDS TOP_CELL LAYER... [--markers FILE]
Exit 0 when no gap breaks a rule, 1 when one does, 2 when the check
cannot run (no file, no top cell, an unknown layer, or a layer with no
shapes).
"""

import argparse
import sys

import klayout.db as db

# GDS layer numbers of the flow's layer map, as the deck reads them
LAYERS = {"M2": 20, "M3": 30, "M8": 80, "M9": 90}


def lower_rules(length_a, length_b):
    """Rule and minimum gap (nm) of M2 and M3 for two facing edges."""
    long_a, long_b = length_a > 36, length_b > 36
    if long_a and long_b:
        return "S.1", 18
    if long_a or long_b:
        return "S.2", 25
    if length_a <= 24 and length_b <= 24:
        return "S.4-5", 31
    return "S.3", 27


def upper_rules(length_a, length_b):
    """Rule and minimum gap (nm) of M8 and M9, or None where S.2 does not apply."""
    if (length_a < 80) != (length_b < 80):
        return "S.2", 43
    return None


RULES = {"M2": (lower_rules, 31), "M3": (lower_rules, 31), "M8": (upper_rules, 43), "M9": (upper_rules, 43)}


def gap_box(first, second):
    """The gap between two facing parallel edges, where they project onto each other."""
    if first.dy() == 0:
        x1 = max(min(first.p1.x, first.p2.x), min(second.p1.x, second.p2.x))
        x2 = min(max(first.p1.x, first.p2.x), max(second.p1.x, second.p2.x))
        return db.Box(x1, min(first.p1.y, second.p1.y), x2, max(first.p1.y, second.p1.y))
    y1 = max(min(first.p1.y, first.p2.y), min(second.p1.y, second.p2.y))
    y2 = min(max(first.p1.y, first.p2.y), max(second.p1.y, second.p2.y))
    return db.Box(min(first.p1.x, second.p1.x), y1, max(first.p1.x, second.p1.x), y2)


def measure(layout, top, name):
    """Markers (rule, gap, box) of one layer; None if it has no shapes."""
    classify, reach = RULES[name]
    index = layout.find_layer(LAYERS[name], 0)
    if index is None:
        return None
    region = db.Region(top.begin_shapes_rec(index))
    if region.is_empty():
        return None
    region.merged_semantics = True
    dbu = layout.dbu
    reach_dbu = int(round(reach / 1000.0 / dbu))
    pairs = region.space_check(reach_dbu, True, db.Region.Projection)
    markers = []
    seen = set()
    for pair in pairs.each():
        first, second = pair.first, pair.second
        lengths = [edge.length() * dbu * 1000.0 for edge in (first, second)]
        ruled = classify(*lengths)
        if ruled is None:
            continue
        rule, minimum = ruled
        gap = pair.distance() * dbu * 1000.0
        if gap >= minimum - 1e-6:
            continue
        # the check reports each pair once from each side
        key = tuple(sorted([(first.p1.x, first.p1.y, first.p2.x, first.p2.y),
                            (second.p1.x, second.p1.y, second.p2.x, second.p2.y)]))
        if key in seen:
            continue
        seen.add(key)
        markers.append((f"{name}.{rule}", gap, minimum, lengths, gap_box(first, second)))
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("layers", nargs="+")
    parser.add_argument("--markers", help="write every marker to this file")
    args = parser.parse_args()

    unknown = [name for name in args.layers if name not in LAYERS]
    if unknown:
        print(f"short-edges: FAIL unknown layers {' '.join(unknown)}")
        return 2
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:  # a missing or unreadable file cannot pass
        print(f"short-edges: FAIL cannot read {args.gds}: {error}")
        return 2
    top = layout.cell(args.top)
    if top is None:
        print(f"short-edges: FAIL no cell {args.top} in {args.gds}")
        return 2

    lines = []
    failed = False
    for name in args.layers:
        markers = measure(layout, top, name)
        if markers is None:
            print(f"short-edges: FAIL {name} has no shapes in {args.top}")
            return 2
        by_rule = {}
        for marker in markers:
            by_rule.setdefault(marker[0], []).append(marker)
        if not markers:
            print(f"short-edges: {name}: no gap under its minimum")
        for rule in sorted(by_rule):
            found = by_rule[rule]
            failed = True
            worst = min(found, key=lambda marker: marker[1] - marker[2])
            box = worst[4]
            print(f"short-edges: FAIL {rule}: {len(found)} gaps under {worst[2]:.0f} nm, "
                  f"smallest {worst[1]:.1f} nm at ({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f})")
        for rule, gap, minimum, lengths, box in markers:
            lines.append(f"{rule} {gap:.1f} {minimum:.0f} {lengths[0]:.1f} {lengths[1]:.1f} "
                         f"{box.left * layout.dbu:.3f} {box.bottom * layout.dbu:.3f} "
                         f"{box.right * layout.dbu:.3f} {box.top * layout.dbu:.3f}")
    if args.markers:
        with open(args.markers, "w") as handle:
            handle.write("# rule gap_nm minimum_nm edge_a_nm edge_b_nm x1 y1 x2 y2 (um)\n")
            handle.write("".join(line + "\n" for line in lines))
    print(f"short-edges: {'FAIL' if failed else 'PASS'} {args.top}: {len(lines)} gaps under their minimum "
          f"on {' '.join(args.layers)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
