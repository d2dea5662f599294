"""Pictures of the layout by unit and by global-route congestion, drawn with KLayout."""

import argparse
import re
import subprocess
import sys
from collections import deque
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).parent))
import congestion_count  # noqa: E402
import defread  # noqa: E402

GENERATOR = "flow/pictures.py"
BACKGROUND = "#ffffff"
ROWS = "#ececec"

# Units in drawing order, the last on top
UNITS = [
    ("bank", "bank macro", "#c6d4e6"),
    ("other", "other logic and scan", "#a0a0a0"),
    ("hold", "hold buffer", "#ffd400"),
    ("lane", "lane logic", "#ff9933"),
    ("fold", "fold", "#3da33a"),
    ("forward", "forward", "#00b5cc"),
    ("drain", "drain", "#9a4fb0"),
    ("addrgen", "address generator", "#ff6fc1"),
    ("layer", "layer control", "#9c6b12"),
    ("csr", "CSR", "#1d4fd8"),
    ("slice", "slice register (fixed site)", "#e0161b"),
    ("clock", "clock buffer and gate", "#000000"),
]

# Instance name prefixes of the RTL hierarchy, most specific first
HIERARCHY = [
    (r"g_pair\[\d+\]\.u_gate_", "clock"),
    (r"u_drain\.g_pair\[\d+\]\.u_gate_", "clock"),
    (r"g_lane\[\d+\]\.u_lane\.", "lane"),
    (r"g_pair\[\d+\]\.u_fold\.", "fold"),
    (r"g_pair\[\d+\]\.u_forward\.", "forward"),
    (r"u_drain\.", "drain"),
    (r"u_layer\.u_addrgen\.", "addrgen"),
    (r"u_layer\.", "layer"),
    (r"u_csr\.", "csr"),
    (r"g_bank\[\d+\]\.", "bank"),
    (r"(clkbuf_|bank_clock_buffer_|csr_clock_delay_)", "clock"),
    (r"hold\d", "hold"),
    (r"(scan_|pipe_rst_n_q)", "other"),
]
HIERARCHY = [(re.compile(pattern), unit) for pattern, unit in HIERARCHY]

# Units that lend their name to the unnamed logic around them
OWNERS = {"lane", "fold", "forward", "drain", "addrgen", "layer", "csr"}
PHYSICAL = re.compile(r"(FILLER|TAPCELL|DECAP)")
CONTROL_PINS = {"CLK", "SE", "SI"}
MAX_FANOUT = 32


def lef_pins(paths):
    """Direction of every pin, by cell and pin name."""
    pins = {}
    cell = pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = words[1]
                pins[cell] = {}
            elif words[0] == "PIN" and cell:
                pin = words[1]
            elif words[0] == "DIRECTION" and cell and pin:
                pins[cell][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == cell:
                cell = None
    return pins


def named_unit(name, master, cells):
    if (cells[master]["class"] or "").startswith("BLOCK"):
        return "bank"
    for pattern, unit in HIERARCHY:
        if pattern.match(name):
            return unit
    return None


def classify(design, cells, pins, slice_names):
    """Unit of every logic cell: from its name, else from the named cells around it."""
    unit = {}
    owner = {}
    for name, entry in design.components.items():
        master = entry["master"]
        if PHYSICAL.match(master) or name.startswith("PHY_EDGE"):
            continue
        named = named_unit(name, master, cells)
        unit[name] = "slice" if name in slice_names else named
        owner[name] = named if named in OWNERS else None

    drivers = {}
    sinks = {}
    inputs = {name: [] for name in unit}
    outputs = {name: [] for name in unit}
    for net, members in design.nets.items():
        sinks[net] = []
        for instance, pin in members:
            if instance not in unit:
                continue
            direction = pins[design.components[instance]["master"]].get(pin)
            if direction == "OUTPUT":
                drivers[net] = instance
                outputs[instance].append(net)
            elif direction == "INPUT" and pin not in CONTROL_PINS:
                inputs[instance].append(net)
                sinks[net].append(instance)

    def open_to(name):
        return owner[name] is None and unit[name] in (None, "hold")

    # Back through the fan-in cone of each named cell, nearest owner first
    queue = deque(name for name in unit if owner[name])
    while queue:
        name = queue.popleft()
        for net in inputs[name]:
            driver = drivers.get(net)
            if driver and open_to(driver):
                owner[driver] = owner[name]
                queue.append(driver)

    # Then forward into what is left, avoiding the wide control nets
    queue = deque(name for name in unit if owner[name])
    while queue:
        name = queue.popleft()
        for net in outputs[name]:
            if len(sinks[net]) > MAX_FANOUT:
                continue
            for sink in sinks[net]:
                if open_to(sink):
                    owner[sink] = owner[name]
                    queue.append(sink)

    for name in unit:
        if unit[name] is None:
            unit[name] = owner[name] or "other"
    return unit


def new_layout(design):
    layout = db.Layout()
    layout.dbu = 1.0 / design.units
    top = layout.create_cell("picture")
    return layout, top


def add_rows(layout, top, design):
    rows = layout.layer(1, 0)
    heights = sorted({y for _, _, y, _, _ in design.rows})
    height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    region = db.Region()
    for _, x, y, count, step in design.rows:
        region.insert(db.DBox(x, y, x + count * step, y + height).to_itype(layout.dbu))
    region.merge()
    top.shapes(rows).insert(region)
    return region


def save(layout, design, layers, labels, entries, title, note, outputs):
    """Draw the layers over the die, label it and append the legend, once for each output."""
    view = lay.LayoutView()
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for layer, fill, frame in layers:
        node = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        node.source = f"{info.layer}/{info.datatype}@{index + 1}"
        node.fill_color = int(fill.lstrip("#"), 16)
        node.frame_color = int((frame or fill).lstrip("#"), 16)
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    x1, y1, x2, y2 = design.die
    margin = 0.01 * (x2 - x1)
    box = db.DBox(x1 - margin, y1 - margin, x2 + margin, y2 + margin)
    for path, width in outputs:
        path = Path(path)
        height = round(width * box.height() / box.width())
        plain = path.with_suffix(".plain.png")
        view.save_image_with_options(str(plain), width, height, 0, 1, 0, box, False)

        scale = width / 1200
        draw = ["-font", "DejaVu-Sans-Bold", "-pointsize", f"{13 * scale:.0f}",
                "-fill", "#1f2d40", "-undercolor", "#ffffffa0", "-gravity", "center"]
        for x, y, text in labels:
            column = (x - box.left) / box.width() * width - width / 2
            row = (box.top - y) / box.height() * height - height / 2
            draw += ["-annotate", f"{column:+.0f}{row:+.0f}", f" {text} "]
        legend = key_panel(entries, title, note, width, scale)
        subprocess.run(["convert", str(plain), *draw, "+gravity",
                        "-background", BACKGROUND, "(", *legend, ")", "-append",
                        "-set", "comment", f"generated by {GENERATOR}", str(path)], check=True)
        plain.unlink()


def key_panel(entries, title, note, width, scale, columns=3):
    """ImageMagick arguments for a legend of coloured squares in columns."""
    rows = -(-len(entries) // columns)
    step = round(30 * scale)
    square = round(20 * scale)
    left = round(20 * scale)
    top = round(72 * scale)
    height = top + rows * step + round(6 * scale)
    column_width = (width - 2 * left) // columns
    draw = ["-size", f"{width}x{height}", f"xc:{BACKGROUND}",
            "-font", "DejaVu-Sans-Bold", "-pointsize", f"{19 * scale:.0f}", "-fill", "#202020",
            "-annotate", f"+{left}+{round(28 * scale)}", title,
            "-font", "DejaVu-Sans", "-pointsize", f"{17 * scale:.0f}",
            "-annotate", f"+{left}+{round(56 * scale)}", note]
    for number, (text, colour) in enumerate(entries):
        x = left + (number // rows) * column_width
        y = top + (number % rows) * step
        draw += ["-fill", colour, "-stroke", "#404040", "-strokewidth", f"{scale:.0f}",
                 "-draw", f"rectangle {x},{y} {x + square},{y + square}", "-stroke", "none",
                 "-fill", "#202020", "-annotate", f"+{x + round(30 * scale)}+{y + round(17 * scale)}", text]
    return draw


def footprint(entry, cells):
    size = cells[entry["master"]]
    width, height = size["width"], size["height"]
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(entry["x"], entry["y"], entry["x"] + width, entry["y"] + height)


def is_macro(entry, cells):
    return (cells[entry["master"]]["class"] or "").startswith("BLOCK")


def bank_labels(design, cells):
    """Bank index at the middle of each macro."""
    labels = []
    for name, entry in design.components.items():
        if is_macro(entry, cells):
            bank = re.match(r"g_bank\[(\d+)\]", name)
            centre = footprint(entry, cells).center()
            labels.append((centre.x, centre.y, f"B{bank.group(1)}" if bank else entry["master"]))
    return labels


def units_picture(args):
    design = defread.Def(args.def_file)
    cells = defread.lef_cells(args.lef)
    pins = lef_pins(args.lef)
    slice_names = set()
    for line in open(args.sites):
        if line.strip() and not line.startswith("#"):
            slice_names.add(defread.clean(line.split()[0]))
    missing = slice_names - set(design.components)
    if missing:
        sys.exit(f"pictures: {len(missing)} slice registers of {args.sites} not in {args.def_file}")

    unit = classify(design, cells, pins, slice_names)

    layout, top = new_layout(design)
    add_rows(layout, top, design)
    layer_of = {key: layout.layer(10 + number, 0) for number, (key, _, _) in enumerate(UNITS)}
    count = {key: 0 for key, _, _ in UNITS}
    for name, key in unit.items():
        entry = design.components[name]
        if entry["x"] is None:
            sys.exit(f"pictures: {name} is not placed")
        top.shapes(layer_of[key]).insert(footprint(entry, cells))
        count[key] += 1
    labels = bank_labels(design, cells)

    layers = [(layout.layer(1, 0), ROWS, ROWS)]
    for key, _, colour in UNITS:
        layers.append((layer_of[key], colour, "#4f6482" if key == "bank" else None))

    entries = []
    for key, text, colour in reversed(UNITS):
        if key == "bank":
            text = f"{text} ({len(labels)}) and tie cell ({count[key] - len(labels):,})"
        else:
            text = f"{text} ({count[key]:,})"
        entries.append((text, colour))
    x1, y1, x2, y2 = design.die
    title = (f"{Path(args.def_file).name}: cells by unit, fillers and power grid left out, "
             f"die {x2 - x1:.1f} x {y2 - y1:.1f} um")
    note = ("Cells without a hierarchical name join the unit whose registers they feed, "
            "else the unit that drives them.")
    save(layout, design, layers, labels, entries, title, note, args.outputs)
    for text, _ in entries:
        print(text)


# Overflow in tracks, each with its colour; the last takes all above it
OVERFLOW = [(1, "#fdd262"), (2, "#f98e2b"), (3, "#e0301e"), (4, "#a50f15"), (5, "#4b0a5a")]
MACRO_GREY = "#d4d4d4"


def congestion_picture(args):
    design = defread.Def(args.def_file)
    cells = defread.lef_cells(args.lef)
    try:
        markers = congestion_count.read_markers(args.report)
    except congestion_count.ReportError as error:
        sys.exit(f"pictures: {error}")
    gcells, overflow, directions = congestion_count.summary(markers)
    entries = congestion_count.gcell_overflow(markers).items()

    layout, top = new_layout(design)
    add_rows(layout, top, design)
    macros = layout.layer(3, 0)
    for entry in design.components.values():
        if is_macro(entry, cells):
            top.shapes(macros).insert(footprint(entry, cells))
    most = OVERFLOW[-1][0]
    bins = {tracks: layout.layer(20 + tracks, 0) for tracks, _ in OVERFLOW}
    count = {tracks: 0 for tracks, _ in OVERFLOW}
    for box, tracks in entries:
        top.shapes(bins[min(tracks, most)]).insert(db.DBox(*box))
        count[min(tracks, most)] += 1

    layers = [(layout.layer(1, 0), ROWS, ROWS), (macros, MACRO_GREY, "#8a8a8a")]
    layers += [(bins[tracks], colour, colour) for tracks, colour in OVERFLOW]
    legend = [("bank macro, within capacity", MACRO_GREY), ("cell rows, within capacity", ROWS)]
    for tracks, colour in OVERFLOW:
        text = f"{tracks} track over" if tracks == 1 else f"{tracks} tracks over"
        if tracks == most:
            text = f"{tracks} or more tracks over"
        legend.append((f"{text} ({count[tracks]:,} gcells)", colour))
    kinds = ", ".join(f"{number:,} {kind}" for kind, number in sorted(directions.items()))
    title = f"{Path(args.report).name}: {gcells:,} gcells over the adjusted capacity ({kinds})"
    sizes = sorted(round(x2 - x1, 3) for (x1, _, x2, _), _ in entries)
    note = (f"Gcells of {sizes[len(sizes) // 2]:.2f} um over the capacity left once a quarter of each "
            f"layer's tracks is held back, {overflow:,} tracks over in all.")
    save(layout, design, layers, bank_labels(design, cells), legend, title, note, args.outputs)
    print(f"{gcells} gcells over capacity by {overflow} tracks")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    units = commands.add_parser("units")
    units.add_argument("--sites", required=True)
    congestion = commands.add_parser("congestion")
    congestion.add_argument("--report", required=True)
    for command in (units, congestion):
        command.add_argument("--def", dest="def_file", required=True)
        command.add_argument("--lef", nargs="+", required=True)
        command.add_argument("--out", nargs=2, action="append", required=True,
                             metavar=("PNG", "WIDTH"))
    args = parser.parse_args()
    args.outputs = [(path, int(width)) for path, width in args.out]
    if args.command == "units":
        units_picture(args)
    else:
        congestion_picture(args)


if __name__ == "__main__":
    main()
