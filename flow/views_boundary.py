#!/usr/bin/env python3
"""Write into the router's timing view what its model writer leaves out, at the specified boundary.

The router's model writer times every arc from an ideal ramp at the block's pin and puts the whole
wire behind the pin into the pin's capacitance. A top's driver on that pin sees the wire as a
resistive load, not a lumped one: its own delay is shorter, the wire's longer, and the slew at the
first cell inside is worse. The writer has no term for that. The block's constraints name the
driver (BUFx4_ASAP7_75t_L on every input and clock pin) and the load (4 fF on every output), and
the small top of flow/views_top.py has just that boundary. Three timings of one corner in it:

  view    flow/views_top.tcl, BLOCK=view: the router's view in the top
  ramp    flow/views_ramp.tcl: the layout alone from ideal ramps at its pins, each with the arrival
          and slew that the driver gives it on the view's pin capacitance: the writer's own terms
  layout  flow/views_top.tcl, BLOCK=layout: the layout flat in the top, the driver on the wire

  gap = view - layout = (ramp - layout)   the boundary term, read from the layout alone
                      + (view - ramp)     the writer's own error against the layout

Both terms are printed, and their sum is written into the arcs:

  setup_rising, hold_rising      every constraint value + gap of the input pin's slack, per edge
  rising_edge, late and early    every delay value - gap / derate of the output pin, per edge
  max_, min_clock_tree_path      every delay value - gap / derate of the clock's latency

Delays are divided by the top's derate because the top applies it to the view's delays; constraint
values are not derated. Each arc takes one offset over its whole table, so the view is exact at the
specified boundary and carries the same offsets at other slews and loads. Pin capacitances, slews,
limits and every other line stay as written.
"""

import argparse
import re
import statistics
import sys

from views_common import KINDS, read_derates, read_figures, read_view, view_latency

TIMING_KINDS = {"setup_rising": "setup", "hold_rising": "hold"}
NUMBER = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"


def offsets(view_path, view_figures_path, ramp_figures_path, layout_figures_path, sdc):
    """Offset of every arc, and the two terms of the gaps, keyed by figure."""
    sides = {}
    for name, path in (("view", view_figures_path), ("ramp", ramp_figures_path), ("layout", layout_figures_path)):
        sides[name] = read_figures(path, name)
    corners = {corner for corner, _ in sides.values()}
    if len(corners) != 1:
        raise SystemExit(f"views-boundary: figures of corners {' '.join(sorted(corners))}")
    corner = corners.pop()
    view, ramp, layout = (sides[name][1] for name in ("view", "ramp", "layout"))
    derates = read_derates(sdc)
    library, pins = read_view(view_path)
    if library != f"acb_{corner}":
        raise SystemExit(f"views-boundary: {view_path} is library {library}, the figures are of corner {corner}")
    if not set(view) == set(ramp) == set(layout):
        odd = sorted((set(view) | set(ramp) | set(layout)) - (set(view) & set(ramp) & set(layout)))
        raise SystemExit(f"views-boundary: {len(odd)} figures not on all three sides, such as {' '.join(odd[0])}")

    found = {}
    terms = {"boundary": {}, "writer": {}}
    for key in layout:
        kind, name, _ = key
        values = (view[key], ramp[key], layout[key])
        if None in values:
            if values != (None, None, None):
                raise SystemExit(f"views-boundary: {' '.join(key)}: a path on one side only")
            continue
        view_value = values[0][0]
        if kind.startswith("latency_"):
            view_value = view_latency(pins, name, kind.split("_")[1], values[0][0], values[0][1], derates)
        terms["boundary"][key] = values[1][0] - values[2][0]
        terms["writer"][key] = view_value - values[1][0]
        gap = view_value - values[2][0]
        if kind in ("setup", "hold"):
            found[key] = gap
        else:
            early = kind in ("output_min", "latency_min")
            found[key] = -gap / derates["early" if early else "late"]
    return corner, found, terms


def summary(terms):
    """Median and largest of each term, by kind of figure."""
    lines = []
    for term, gaps in terms.items():
        for kind in KINDS:
            values = [(gap, key) for key, gap in gaps.items() if key[0] == kind]
            if not values:
                continue
            middle = statistics.median(gap for gap, _ in values)
            gap, key = max(values, key=lambda item: abs(item[0]))
            lines.append(f"  {term:9s} {kind:12s} {len(values):6d} {middle:+8.2f} {gap:+10.2f}  {key[1]} {key[2]}")
    return lines


def number(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def rewrite(view_path, found, output, corner):
    """Add each arc's offset to its tables, keeping the file's layout."""
    with open(view_path) as handle:
        lines = handle.read().split("\n")
    written = []
    pin = timing = table = None
    related = kind = None
    early = False
    counts = {}
    used = set()
    position = 0
    while position < len(lines):
        line = lines[position]
        stripped = line.strip()
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', stripped)
        if match:
            pin = match.group(1)
        elif re.match(r"timing\s*\(\s*\)\s*\{", stripped):
            timing = True
            related = kind = None
            early = False
        elif timing and stripped.startswith("related_pin"):
            related = stripped.split(":", 1)[1].strip(' ";')
        elif timing and stripped.startswith("timing_type"):
            kind = stripped.split(":", 1)[1].strip(' ";')
        elif timing and stripped.startswith("sdf_cond"):
            early = True
        else:
            match = re.match(r"(rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\(", stripped)
            if timing and match:
                table = match.group(1)
        if table and "values" in stripped:
            # the values run to the line that closes them
            end = position
            while not lines[end].rstrip().endswith(");"):
                end += 1
            offset, key = arc_offset(pin, related, kind, early, table, found)
            block = lines[position:end + 1]
            if offset is not None:
                used.add(key)
                block = [re.sub(NUMBER, lambda value: number(float(value.group(0)) + offset), text)
                         for text in block]
                counts[kind] = counts.get(kind, 0) + 1
            written.extend(block)
            position = end + 1
            table = None
            continue
        written.append(line)
        position += 1
    unused = set(found) - used
    if unused:
        example = " ".join(sorted(unused)[0])
        raise SystemExit(f"views-boundary: {len(unused)} offsets found no arc in the view, such as {example}")
    if not written[0].startswith("/* acb timing model of the router"):
        raise SystemExit(f"views-boundary: {view_path} does not open with the router's model line")
    written[0] = (f"/* acb timing view, corner {corner}: the router's timing model (flow/handoff_views.tcl) with the boundary terms of "
                  "flow/views_boundary.py, written by 'make handoff'. */")
    with open(output, "w") as handle:
        handle.write("\n".join(written))
    return counts


def arc_offset(pin, related, kind, early, table, found):
    """Offset of one table, and the figure it comes from, or (None, None)."""
    edge = "rise" if table in ("rise_constraint", "cell_rise") else "fall"
    if kind in TIMING_KINDS and table.endswith("_constraint"):
        key = (TIMING_KINDS[kind], pin, edge)
    elif kind == "rising_edge" and table.startswith("cell_"):
        key = ("output_min" if early else "output_max", pin, edge)
    elif kind in ("min_clock_tree_path", "max_clock_tree_path") and table.startswith("cell_"):
        # the latency is measured on the rising edge; the falling one takes the same boundary term
        key = (f"latency_{kind.split('_')[0]}", pin, "rise")
    else:
        return None, None
    if key not in found:
        return None, None
    return found[key], key


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--view", required=True, help="the router's view of one corner")
    parser.add_argument("--view-figures", required=True, help="figures of the top with the router's view")
    parser.add_argument("--ramp-figures", required=True, help="figures of the layout from ideal ramps at the pins")
    parser.add_argument("--layout-figures", required=True, help="figures of the top with the layout")
    parser.add_argument("--sdc", required=True, help="constraints of the top, for its derates")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    corner, found, terms = offsets(args.view, args.view_figures, args.ramp_figures, args.layout_figures, args.sdc)
    counts = rewrite(args.view, found, args.output, corner)
    values = sorted(found.values())
    print(f"views-boundary: {args.output}: corner {corner}, {len(found)} offsets from {values[0]:+.2f} to "
          f"{values[-1]:+.2f} ps, tables changed: "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))
    print("  the gaps' two terms, view minus layout (ps; setup and hold: slack, else time):")
    print(f"  {'term':9s} {'figure':12s} {'count':>6s} {'median':>8s} {'largest':>10s}")
    print("\n".join(summary(terms)))


if __name__ == "__main__":
    sys.exit(main())
