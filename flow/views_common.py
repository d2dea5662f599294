"""Reading the block's Liberty views and the figures of its small top (flow/views_top.tcl)."""

import bisect
import re

KINDS = ("setup", "hold", "output_max", "output_min", "latency_min", "latency_max")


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
    """Design-wide early and late delay derates of the top's constraints, which the top applies to the
    view's delays."""
    derates = {}
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words or words[0] != "set_timing_derate" or "-cell_delay" not in words:
                continue
            if "[" in line or "$" in line:
                continue
            for side in ("early", "late"):
                if f"-{side}" in words:
                    derates[side] = float(words[-1])
    if set(derates) != {"early", "late"}:
        raise SystemExit(f"views: {path} gives no design-wide early and late cell delay derate")
    return derates


def read_figures(path, block):
    """Figures of one side of the small top, keyed by (kind, name, edge), and the corner."""
    figures = {}
    corner = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "block":
                if len(fields) != 3 or fields[1] != block:
                    raise SystemExit(f"views: {path}:{number}: figures of '{' '.join(fields[1:])}', expected {block}")
                corner = fields[2]
            elif fields[0] in KINDS and len(fields) >= 4:
                key = tuple(fields[:3])
                if key in figures:
                    raise SystemExit(f"views: {path}:{number}: {' '.join(key)} given twice")
                if fields[3] == "none":
                    figures[key] = None
                else:
                    try:
                        figures[key] = [float(fields[3])] + [float(value) for value in fields[4:] if value != "-"]
                    except ValueError:
                        raise SystemExit(f"views: {path}:{number}: unreadable figure '{line.strip()}'")
            else:
                raise SystemExit(f"views: {path}:{number}: unknown line '{line.strip()}'")
    if corner is None:
        raise SystemExit(f"views: {path} names no block and corner")
    if not figures:
        raise SystemExit(f"views: {path} holds no figures")
    return corner, figures


def clock_tree_arc(pins, clock, side):
    """The view's min_ or max_clock_tree_path arc of a clock pin."""
    pin = pins.get(clock)
    if pin is None:
        raise SystemExit(f"views: the view has no pin {clock}")
    arcs = [arc for arc in pin["arcs"] if arc["type"] == f"{side}_clock_tree_path"]
    if len(arcs) != 1 or "cell_rise" not in arcs[0]["tables"]:
        raise SystemExit(f"views: {clock} has {len(arcs)} {side}_clock_tree_path arcs with a cell_rise table")
    return arcs[0]


def view_latency(pins, clock, side, arrival, slew, derates):
    """Clock latency of the view in the top: the arrival at its clock pin and its clock tree path,
    derated as the top derates the view's delays."""
    arc = clock_tree_arc(pins, clock, side)
    derate = derates["early" if side == "min" else "late"]
    return arrival + derate * arc["tables"]["cell_rise"].at(input_net_transition=slew)
