#!/usr/bin/env python3
"""Compare the block's Liberty view with the final layout, both timed in the same small top.

flow/views_top.tcl times the top of flow/views_top.py twice at one corner: with the block as the
view, and with the block as its final netlist and parasitics, flat. Each side gives the worst setup
and hold slack from every input port, the latest and earliest arrival at every output port, and
the clock latency of each clock's registers. The check compares them figure by figure.
"""

import argparse
import statistics
import sys

from views_common import KINDS, LibertyError, read_derates, read_figures, read_view, view_latency

# Tolerance
#
# Each figure of the view must lie within TOLERANCE_PS of the layout's, and each kind of figure must
# also agree within MEDIAN_PS on its median. Both sides have the same drivers, loads, constraints and
# timer, so no allowance is made for anything else. A driving cell counted into the arcs moves every
# figure by its delay (7 ps on clk at the fast corner, 17 ps at the slow one), another corner's view
# moves them by tens of ps, and an input wire's capacitance left out of its pin speeds up the top's
# driver on that pin: the median bound catches the first two, the figure bound the last and any
# single bad arc.
TOLERANCE_PS = 3.0
MEDIAN_PS = 1.5


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", required=True, help="Liberty view of one corner")
    parser.add_argument("--view-figures", required=True, help="figures of the top with the view")
    parser.add_argument("--layout-figures", required=True, help="figures of the top with the layout")
    parser.add_argument("--sdc", required=True, help="constraints of the top, for its derates")
    parser.add_argument("--tolerance-ps", type=float, default=TOLERANCE_PS)
    parser.add_argument("--median-ps", type=float, default=MEDIAN_PS)
    parser.add_argument("--show", type=int, default=5, help="misses listed")
    args = parser.parse_args()

    view_corner, view_figures = read_figures(args.view_figures, "view")
    corner, layout_figures = read_figures(args.layout_figures, "layout")
    derates = read_derates(args.sdc)
    try:
        library, pins = read_view(args.view)
    except (LibertyError, IndexError, KeyError, ValueError) as error:
        raise SystemExit(f"check-views: {args.view}: cannot read the view: {error}")

    misses = []
    if view_corner != corner:
        misses.append((float("inf"), f"the view's top was timed at corner {view_corner}, the layout's at {corner}"))
    if library != f"acb_{corner}":
        misses.append((float("inf"), f"the view is library {library}, the layout's timing is of corner {corner}"))

    gaps = {}
    for key in sorted(set(view_figures) | set(layout_figures)):
        kind, name, edge = key
        if key not in view_figures or key not in layout_figures:
            side = "view" if key not in view_figures else "layout"
            misses.append((float("inf"), f"{kind} {name} {edge}: no figure from the {side}'s top"))
            continue
        view, layout = view_figures[key], layout_figures[key]
        if view is None and layout is None:
            continue
        if view is None or layout is None:
            missing = "view" if view is None else "layout"
            misses.append((float("inf"), f"{kind} {name} {edge}: the {missing} has no such path"))
            continue
        if kind.startswith("latency_"):
            if len(view) != 2:
                misses.append((float("inf"), f"{kind} {name}: the view's top gives no slew at the clock pin"))
                continue
            value = view_latency(pins, name, kind.split("_")[1], view[0], view[1], derates)
        else:
            value = view[0]
        gap = value - layout[0]
        gaps.setdefault(kind, []).append((gap, name, edge))
        if abs(gap) > args.tolerance_ps:
            misses.append((abs(gap), f"{kind} {name} {edge}: view {value:.2f} ps, layout {layout[0]:.2f} ps, "
                                     f"off by {gap:+.2f} ps"))

    print(f"check-views: {args.view} ({library}) against the layout at corner {corner}, both in the small top; "
          f"tolerance {args.tolerance_ps:g} ps a figure, {args.median_ps:g} ps on each median")
    print("  setup and hold: slack from the input port; output: arrival at the port; latency: at the registers")
    print(f"  {'figure':12s} {'count':>6s} {'median':>8s} {'largest gap':>12s}")
    for kind in KINDS:
        if kind not in gaps:
            misses.append((float("inf"), f"{kind}: no figure compared"))
            continue
        values = sorted(gap for gap, _, _ in gaps[kind])
        middle = statistics.median(values)
        gap, name, edge = max(gaps[kind], key=lambda item: abs(item[0]))
        print(f"  {kind:12s} {len(values):6d} {middle:+8.2f} {gap:+12.2f}  {name} {edge}")
        if abs(middle) > args.median_ps:
            misses.append((float("inf"), f"{kind}: median gap {middle:+.2f} ps, over {args.median_ps:g} ps"))
    if misses:
        misses.sort(key=lambda miss: -miss[0])
        for _, text in misses[:args.show]:
            print(f"  MISS {text}")
        print(f"check-views: FAIL, {len(misses)} misses")
        sys.exit(1)
    print("check-views: pass")


if __name__ == "__main__":
    main()
