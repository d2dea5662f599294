#!/usr/bin/env python3
"""Compare the block's Liberty views with its boundary timing measured on the final layout."""

import argparse
import bisect
import re
import statistics
import sys

# Tolerance
#
# Each figure of a view must lie within TOLERANCE_PS of the layout's, and each kind of figure must
# also agree within MEDIAN_PS on its median. The views are tables against the slew at a pin, where
# the layout has a driving cell on the wire behind it. Written as they should be, their
# clock-to-output and clock latency agreed within 1 ps, and setup and hold within 2.5 ps wherever
# the wire from the data pin to its first cell takes under 10 ps. On the longest wires (up to 80 ps)
# the two delay calculations parted by up to 28% of the wire's delay, so setup and hold get a third
# of it on top. A driving cell left in the views would move every figure by its delay (7 ps on clk
# at the fast corner, 17 ps at the slow one), and another corner's timing moves them by tens of ps,
# so the median bound catches both, and a single bad arc fails on its own figure.
TOLERANCE_PS = 3.0
WIRE_SHARE = 1 / 3
MEDIAN_PS = 1.5


class LibertyError(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse(text):
    """Groups as (kind, arguments, attributes, subgroups), attributes as a dict of lists."""
    words = tokens(text)
    position = 0

    def group(kind, arguments):
        nonlocal position
        attributes = {}
        subgroups = []
        while True:
            if position >= len(words):
                raise LibertyError(f"group {kind}({', '.join(arguments)}) is not closed")
            word = words[position]
            if word == "}":
                position += 1
                return (kind, arguments, attributes, subgroups)
            if word == ";":
                position += 1
                continue
            name = word
            position += 1
            if words[position] == ":":
                value = []
                position += 1
                while words[position] not in (";", "}") and not (
                        value and position + 1 < len(words) and words[position + 1] in (":", "(")):
                    value.append(words[position])
                    position += 1
                attributes.setdefault(name, []).append(" ".join(value).strip('"'))
                continue
            if words[position] != "(":
                raise LibertyError(f"unexpected '{words[position]}' after '{name}'")
            position += 1
            values = []
            while words[position] != ")":
                if words[position] != ",":
                    values.append(words[position].strip('"'))
                position += 1
            position += 1
            if position < len(words) and words[position] == "{":
                position += 1
                subgroups.append(group(name, values))
            else:
                attributes.setdefault(name, []).append(values)

    if len(words) < 4 or words[0] != "library" or words[1] != "(":
        raise LibertyError("the file does not start with a library group")
    position = words.index("{") + 1
    return group("library", [words[2].strip('"')])


def numbers(values):
    return [float(value) for item in values for value in item.split(",") if value.strip()]


class Table:
    def __init__(self, template, values, indices=None):
        self.variables = template["variables"]
        self.indices = [indices.get(number, index) for number, index in enumerate(template["indices"], 1)] \
            if indices else template["indices"]
        flat = numbers(values)
        if len(self.indices) == 0:
            self.values = flat
        elif len(self.indices) == 1:
            self.values = flat
        else:
            width = len(self.indices[1])
            self.values = [flat[row * width:(row + 1) * width] for row in range(len(self.indices[0]))]
        expected = 1
        for index in self.indices:
            expected *= len(index)
        if len(flat) != expected:
            raise LibertyError(f"table of {len(flat)} values for indices of {expected}")

    def at(self, **point):
        """Linear interpolation, and extrapolation beyond the last index, as the timer does."""
        if not self.indices:
            return self.values[0]
        coordinates = []
        for variable in self.variables:
            if variable not in point:
                raise LibertyError(f"no value given for {variable}")
            coordinates.append(point[variable])
        if len(self.indices) == 1:
            return interpolate(self.indices[0], self.values, coordinates[0])
        rows = [interpolate(self.indices[1], row, coordinates[1]) for row in self.values]
        return interpolate(self.indices[0], rows, coordinates[0])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_right(index, x), 1), len(index) - 1)
    x0, x1 = index[upper - 1], index[upper]
    y0, y1 = values[upper - 1], values[upper]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def read_view(path):
    with open(path) as handle:
        library = parse(handle.read())
    _, _, attributes, groups = library
    units = {key: attributes.get(key, ["?"])[0] for key in ("time_unit",)}
    if units["time_unit"] != "1ps":
        raise LibertyError(f"time unit {units['time_unit']}, expected 1ps")
    load_unit = attributes.get("capacitive_load_unit", [["?", "?"]])[0]
    if [value.lower() for value in load_unit] != ["1", "ff"]:
        raise LibertyError(f"capacitive load unit {load_unit}, expected (1,fF)")

    templates = {}
    cells = []
    for kind, arguments, body, subgroups in groups:
        if kind == "lu_table_template":
            variables = [body[f"variable_{n}"][0] for n in (1, 2, 3) if f"variable_{n}" in body]
            indices = [numbers(body[f"index_{n}"][0]) for n in (1, 2, 3) if f"index_{n}" in body]
            templates[arguments[0]] = {"variables": variables, "indices": indices}
        elif kind == "cell":
            cells.append((arguments[0], body, subgroups))
    templates["scalar"] = {"variables": [], "indices": []}
    if len(cells) != 1:
        raise LibertyError(f"{len(cells)} cells, expected one")

    pins = {}

    def collect(subgroups):
        for kind, arguments, body, inner in subgroups:
            if kind == "bus":
                collect(inner)
            elif kind == "pin":
                arcs = []
                for timing_kind, _, timing, tables in inner:
                    if timing_kind != "timing":
                        continue
                    arc = {
                        "related": timing.get("related_pin", [""])[0],
                        "type": timing.get("timing_type", ["combinational"])[0],
                        "early": "sdf_cond" in timing,
                        "tables": {},
                    }
                    for table_kind, table_arguments, table_body, _ in tables:
                        template = templates.get(table_arguments[0]) if table_arguments else templates["scalar"]
                        if template is None:
                            raise LibertyError(f"pin {arguments[0]}: unknown template {table_arguments[0]}")
                        # A table may give its own indices in place of its template's.
                        indices = {number: numbers(table_body[f"index_{number}"][0])
                                   for number in (1, 2, 3) if f"index_{number}" in table_body}
                        arc["tables"][table_kind] = Table(template, table_body["values"][0], indices)
                    arcs.append(arc)
                capacitance = float(body.get("capacitance", ["0"])[0])
                pins[arguments[0]] = {"capacitance": capacitance, "arcs": arcs}

    collect(cells[0][2])
    return library[1][0], pins


def read_derates(path):
    """Design-wide cell delay derates of the constraints, which the top applies to the views' delays."""
    derates = {}
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words or words[0] != "set_timing_derate" or "-cell_delay" not in words or "[" in line:
                continue
            for side in ("early", "late"):
                if f"-{side}" in words:
                    derates[side] = float(words[-1])
    if set(derates) != {"early", "late"}:
        raise SystemExit(f"check-views: {path} gives no early and late cell delay derate")
    return derates


def read_reference(path):
    rows = []
    corner = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "corner":
                corner = fields[1]
            elif fields[0] == "driver":
                continue
            elif fields[0] in ("setup", "hold", "output_max", "output_min", "latency_min", "latency_max"):
                rows.append(fields)
            else:
                raise SystemExit(f"check-views: {path}:{number}: unknown line '{line.strip()}'")
    if corner is None:
        raise SystemExit(f"check-views: {path} names no corner")
    return corner, rows


def arcs_of(pin, related, types, early=None):
    found = [arc for arc in pin["arcs"] if arc["related"] == related and arc["type"] in types]
    if early is not None and len(found) > 1:
        found = [arc for arc in found if arc["early"] == early]
    return found


def view_figure(pins, row, derates):
    """The figure of the view for one reference line, or an error text."""
    kind, name, edge = row[0], row[1], row[2]
    pin = pins.get(name)
    if pin is None:
        return None, f"{name} is not in the view"
    if kind in ("setup", "hold"):
        clock, clock_slew, data_slew = row[4], float(row[5]), float(row[6])
        arcs = arcs_of(pin, clock, [f"{kind}_rising"])
        if len(arcs) != 1:
            return None, f"{len(arcs)} {kind}_rising arcs to {clock}"
        table = arcs[0]["tables"].get(f"{edge}_constraint")
        if table is None:
            return None, f"no {edge}_constraint in the {kind} arc"
        return table.at(related_pin_transition=clock_slew, constrained_pin_transition=data_slew), None
    if kind.startswith("output_"):
        clock, clock_slew, load = row[4], float(row[5]), float(row[6])
        early = kind == "output_min"
        arcs = arcs_of(pin, clock, ["rising_edge"], early)
        if len(arcs) != 1:
            return None, f"{len(arcs)} rising_edge arcs from {clock} for the {'early' if early else 'late'} time"
        table = arcs[0]["tables"].get(f"cell_{edge}")
        if table is None:
            return None, f"no cell_{edge} in the clock-to-output arc"
        value = table.at(input_net_transition=clock_slew, total_output_net_capacitance=load + pin["capacitance"])
        return value * derates["early" if early else "late"], None
    side = kind.split("_")[1]
    clock_slew = float(row[4])
    arcs = arcs_of(pin, "", [f"{side}_clock_tree_path"]) or arcs_of(pin, name, [f"{side}_clock_tree_path"])
    if len(arcs) != 1:
        return None, f"{len(arcs)} {side}_clock_tree_path arcs"
    table = arcs[0]["tables"].get(f"cell_{edge}")
    if table is None:
        return None, f"no cell_{edge} in the clock tree arc"
    return table.at(input_net_transition=clock_slew) * derates["early" if side == "min" else "late"], None


def unmeasured_arcs(pins, rows):
    """Arcs of the view on the measured ports that the reference has no figure for."""
    measured = {(row[0], row[1]) for row in rows if row[3] != "none"}
    extra = []
    for name, pin in pins.items():
        for arc in pin["arcs"]:
            kind = {"setup_rising": "setup", "hold_rising": "hold"}.get(arc["type"])
            if arc["type"] == "rising_edge":
                kind = "output_min" if arc["early"] else "output_max"
            port = "psum_" if kind in ("setup", "hold") else "drain_"
            if kind and name.startswith(port) and (kind, name) not in measured:
                extra.append(f"{name} {arc['type']} from {arc['related']}")
    return extra


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", required=True, help="Liberty view of one corner")
    parser.add_argument("--reference", required=True, help="figures of flow/views_reference.tcl")
    parser.add_argument("--sdc", required=True, help="constraints of the reference, for the derates")
    parser.add_argument("--tolerance-ps", type=float, default=TOLERANCE_PS)
    parser.add_argument("--median-ps", type=float, default=MEDIAN_PS)
    parser.add_argument("--show", type=int, default=5, help="misses listed")
    args = parser.parse_args()

    corner, rows = read_reference(args.reference)
    derates = read_derates(args.sdc)
    try:
        library, pins = read_view(args.view)
    except (LibertyError, IndexError, KeyError, ValueError) as error:
        raise SystemExit(f"check-views: {args.view}: cannot read the view: {error}")
    if not rows:
        raise SystemExit(f"check-views: {args.reference} holds no figures")

    misses = []
    if library != f"acb_{corner}":
        misses.append((float("inf"), f"the view is library {library}, the layout's timing is of corner {corner}"))
    gaps = {}
    for row in rows:
        kind, name, edge, measured = row[:4]
        if measured == "none":
            continue
        value, problem = view_figure(pins, row, derates)
        if problem:
            misses.append((float("inf"), f"{kind} {name} {edge}: {problem}"))
            continue
        reference = float(measured)
        gap = value - reference
        bound = args.tolerance_ps + (WIRE_SHARE * float(row[7]) if kind in ("setup", "hold") else 0.0)
        gaps.setdefault(kind, []).append((gap, name, edge))
        if abs(gap) > bound:
            misses.append((abs(gap), f"{kind} {name} {edge}: view {value:.2f} ps, layout {reference:.2f} ps, "
                                     f"off by {gap:+.2f} ps (bound {bound:.2f})"))
    for extra in unmeasured_arcs(pins, rows):
        misses.append((float("inf"), f"{extra}: the layout has no such path"))

    print(f"check-views: {args.view} ({library}) against the {corner} corner of the layout, {len(rows)} figures, "
          f"tolerance {args.tolerance_ps:g} ps (setup and hold: plus a third of the pin's wire), "
          f"median {args.median_ps:g} ps")
    print(f"  {'figure':12s} {'count':>6s} {'median':>8s} {'largest gap':>12s}")
    for kind in ("setup", "hold", "output_max", "output_min", "latency_min", "latency_max"):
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
