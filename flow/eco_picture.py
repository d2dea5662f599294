"""Close-up of the ECO wiring: metal and vias added and removed against the release, and the spare cells used."""

import argparse
import re
import subprocess
import tempfile
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

GENERATOR = "flow/eco_picture.py"
BACKGROUND = "#ffffff"

# GDS layers of the routing stack
METALS = [("M2", 20), ("M3", 30), ("M4", 40), ("M5", 50), ("M6", 60), ("M7", 70)]
VIAS = [("V1", 21), ("V2", 25), ("V3", 35), ("V4", 45), ("V5", 55), ("V6", 65)]
BOUNDARY = (100, 0)

# muted ECO layout
MUTED = {
    "M2": "#edf1f5", "M3": "#f3ece1", "M4": "#e3eee1",
    "M5": "#f0e3ee", "M6": "#dfedf0", "M7": "#f1ecd6",
}
BOUNDARY_COLOUR = "#c4c4c4"

# the change
ADDED = "#00a03c"
ADDED_VIA = "#005a20"
REMOVED = "#e0007a"
REMOVED_VIA = "#7a0042"
SPARE = "#ff7a00"
TEXT = "#202020"

# layers of the picture's own layout
PICTURE_LAYERS = {
    "boundary": (1, 0), "added": (2, 0), "removed": (3, 0),
    "added_via": (4, 0), "removed_via": (5, 0), "spare": (6, 0),
}


def read_layout(path):
    layout = db.Layout()
    layout.read(str(path))
    return layout


def top_cell(layout, name):
    cell = layout.cell(name) if name else layout.top_cell()
    if cell is None:
        raise SystemExit(f"eco_picture: no cell {name} in the layout")
    return cell


def shapes_of(layout, cell, number, box):
    index = layout.find_layer(number, 0)
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec_touching(index, box)) & db.Region(box)


# Both layouts are compared in tiles on a few threads, because the routing stack holds
# several million shapes and a flat boolean in one thread takes about four minutes.
def difference(old, new, old_top, new_top, frame, threads):
    processor = db.TilingProcessor()
    processor.dbu = new.dbu
    processor.threads = threads
    processor.tile_size(30, 30)
    if frame is not None:
        processor.frame = frame
    added, removed = {}, {}
    script = []
    for name, number in METALS + VIAS:
        for layout, cell, prefix in ((old, old_top, "old"), (new, new_top, "new")):
            index = layout.find_layer(number, 0)
            if index is None:
                source = db.Region()
            else:
                source = cell.begin_shapes_rec(index)
            processor.input(f"{prefix}_{name}", source)
        added[name] = db.Region()
        removed[name] = db.Region()
        processor.output(f"added_{name}", added[name])
        processor.output(f"removed_{name}", removed[name])
        script.append(f"_output(added_{name}, new_{name} - old_{name});"
                      f"_output(removed_{name}, old_{name} - new_{name});")
    processor.queue("".join(script))
    processor.execute("ECO difference")
    for regions in (added, removed):
        for region in regions.values():
            region.merge()
    return added, removed


def changed_window(added, removed, dbu, pad):
    box = db.Box()
    for region in list(added.values()) + list(removed.values()):
        box += region.bbox()
    if box.empty():
        raise SystemExit("eco_picture: the two layouts have the same routing")
    return box.to_dtype(dbu).enlarged(pad, pad)


# spare cells
def read_cells(path):
    cells = {}
    for line in open(path):
        fields = line.split()
        if fields:
            cells[fields[0]] = fields[1] if len(fields) > 1 else ""
    return cells


def placements(def_path, names):
    """Master, lower left corner (um) and orientation of each named component."""
    found = {}
    units = 1000.0
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    inside = False
    with open(def_path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match and match.group(1) in names:
                    name, master, x, y, orient = match.groups()
                    found[name] = (master, int(x) / units, int(y) / units, orient)
    missing = sorted(set(names) - set(found))
    if missing:
        raise SystemExit(f"eco_picture: not placed in {def_path}: {' '.join(missing)}")
    return found


def footprint(layout, master, x, y, orient):
    cell = layout.cell(master)
    if cell is None:
        raise SystemExit(f"eco_picture: no cell {master} in the layout")
    index = layout.find_layer(*BOUNDARY)
    box = cell.bbox_per_layer(index) if index is not None else db.Box()
    if box.empty():
        box = cell.bbox()
    width, height = box.width() * layout.dbu, box.height() * layout.dbu
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


# Spare cells closer than this (um) share one detail panel
GROUP_DISTANCE = 3.0
DETAIL_HEIGHT = 240
DETAIL_PAD = 0.8


def groups(spares):
    """Spare cells that lie close together, each group with its bounding box, left to right."""
    region = db.Region()
    for outline in spares.values():
        region.insert(outline.enlarged(GROUP_DISTANCE / 2, GROUP_DISTANCE / 2).to_itype(0.001))
    found = []
    for polygon in region.merged().each():
        area = polygon.bbox().to_dtype(0.001)
        members = [name for name, outline in spares.items() if area.contains(outline.center())]
        members.sort(key=lambda name: (-spares[name].center().y, spares[name].left))
        box = db.DBox()
        for name in members:
            box += spares[name]
        found.append((box, members))
    return sorted(found, key=lambda group: group[0].left)


def fitted(box, width, height):
    """The box grown about its centre to the aspect of the picture."""
    if box.width() * height < box.height() * width:
        grow = box.height() * width / height - box.width()
        return box.enlarged(grow / 2, 0)
    grow = box.width() * height / width - box.height()
    return box.enlarged(0, grow / 2)


# picture layout
# A wire of the routing stack is a third of a pixel wide in the overview, so every changed
# shape is widened by about a pixel each side, and a via by a little more, to be seen at all.
def picture_layout(new, new_top, window, pixel_size, added, removed, spares):
    grow = {"metal": round(1.0 * pixel_size / new.dbu), "via": round(1.6 * pixel_size / new.dbu)}
    layout = db.Layout()
    layout.dbu = new.dbu
    top = layout.create_cell("eco")
    box = window.to_itype(new.dbu)
    clip = db.Region(box)

    for name, number in METALS:
        shapes = shapes_of(new, new_top, number, box)
        top.shapes(layout.layer(number, 1)).insert(shapes)
    top.shapes(layout.layer(*PICTURE_LAYERS["boundary"])).insert(shapes_of(new, new_top, BOUNDARY[0], box))

    for kind, regions, names, stack in (("added", added, METALS, "metal"), ("removed", removed, METALS, "metal"),
                                        ("added_via", added, VIAS, "via"), ("removed_via", removed, VIAS, "via")):
        layer = layout.layer(*PICTURE_LAYERS[kind])
        for name, _ in names:
            top.shapes(layer).insert((regions[name] & clip).sized(grow[stack]))

    layer = layout.layer(*PICTURE_LAYERS["spare"])
    for outline in spares.values():
        top.shapes(layer).insert(outline)
    return layout


def node(index, layer, fill, frame, dither, width=1):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer[0]}/{layer[1]}@{index + 1}"
    properties.fill_color = int(fill.lstrip("#"), 16)
    properties.frame_color = int(frame.lstrip("#"), 16)
    properties.dither_pattern = dither
    properties.width = width
    return properties


def render(layout, window, width, height, path, spare_width):
    view = lay.LayoutView()
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()

    # Dither pattern 1 is hollow, so the spare cells are frames over the wiring.
    layers = [node(index, (number, 1), MUTED[name], MUTED[name], 0) for name, number in METALS]
    layers += [
        node(index, PICTURE_LAYERS["boundary"], BOUNDARY_COLOUR, BOUNDARY_COLOUR, 1),
        node(index, PICTURE_LAYERS["removed"], REMOVED, REMOVED, 0),
        node(index, PICTURE_LAYERS["added"], ADDED, ADDED, 0),
        node(index, PICTURE_LAYERS["removed_via"], REMOVED_VIA, REMOVED_VIA, 0),
        node(index, PICTURE_LAYERS["added_via"], ADDED_VIA, ADDED_VIA, 0),
        node(index, PICTURE_LAYERS["spare"], SPARE, SPARE, 1, spare_width),
    ]
    for properties in layers:
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.save_image_with_options(str(path), width, height, 0, 1, 0, window, False)


def pixel(point, window, width, height):
    return ((point.x - window.left) / window.width() * width,
            (window.top - point.y) / window.height() * height)


def key_panel(entries, title, note, width, scale):
    step = round(24 * scale)
    square = round(16 * scale)
    left = round(16 * scale)
    top = round(58 * scale)
    columns = 3
    rows = -(-len(entries) // columns)
    column_width = (width - 2 * left) // columns
    height = top + rows * step + round(4 * scale)
    draw = ["-size", f"{width}x{height}", f"xc:{BACKGROUND}",
            "-font", "DejaVu-Sans-Bold", "-pointsize", f"{15 * scale:.0f}", "-fill", TEXT,
            "-annotate", f"+{left}+{round(22 * scale)}", title,
            "-font", "DejaVu-Sans", "-pointsize", f"{12 * scale:.0f}",
            "-annotate", f"+{left}+{round(44 * scale)}", note]
    for number, (text, fill, frame) in enumerate(entries):
        x = left + (number // rows) * column_width
        y = top + (number % rows) * step
        draw += ["-fill", fill, "-stroke", frame, "-strokewidth", f"{max(1, round(2 * scale))}",
                 "-draw", f"rectangle {x},{y} {x + square},{y + square}", "-stroke", "none",
                 "-fill", TEXT, "-annotate", f"+{x + round(24 * scale)}+{y + round(13 * scale)}", text]
    return draw


def names_panel(numbered, nets, width, scale):
    step = round(19 * scale)
    left = round(16 * scale)
    columns = 3
    rows = -(-len(numbered) // columns)
    column_width = (width - 2 * left) // columns
    height = round(10 * scale) + rows * step
    draw = ["-size", f"{width}x{height}", f"xc:{BACKGROUND}", "-fill", TEXT, "-pointsize", f"{12 * scale:.0f}"]
    for position, (number, name) in enumerate(numbered):
        x = left + (position // rows) * column_width
        y = round(4 * scale) + (position % rows) * step + round(13 * scale)
        text = f"{name} ({nets[name]})" if nets[name] else name
        draw += ["-font", "DejaVu-Sans-Bold", "-annotate", f"+{x}+{y}", str(number),
                 "-font", "DejaVu-Sans", "-annotate", f"+{x + round(22 * scale)}+{y}", text]
    return draw


# The spare cells are a few hundred nm wide, too small to carry a name in the overview, so
# each group of them is drawn again in a detail panel where the cells are numbered.
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="GDS of the release")
    parser.add_argument("--new", required=True, help="GDS of the ECO")
    parser.add_argument("--top", default="acb")
    parser.add_argument("--def", dest="def_file", help="DEF of the ECO (default: beside --new)")
    parser.add_argument("--cells", required=True, help="spare instances used, with their nets")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--pad", type=float, default=3.0, help="um around the changed wiring")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--colors", type=int, help="reduce the PNG to this many colours")
    parser.add_argument("--title", default="Revision 1.2 against release 1.1")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    old = read_layout(args.old)
    new = read_layout(args.new)
    old_top, new_top = top_cell(old, args.top), top_cell(new, args.top)

    frame = db.DBox(*args.window) if args.window else None
    added, removed = difference(old, new, old_top, new_top, frame, args.threads)
    window = frame if frame is not None else changed_window(added, removed, new.dbu, args.pad)
    window &= new_top.dbbox()
    for kind, regions in (("added", added), ("removed", removed)):
        counts = ", ".join(f"{name} {regions[name].count()}" for name, _ in METALS + VIAS if regions[name].count())
        print(f"{kind}: {counts or 'none'}")
    print(f"window: {window.left:.2f} {window.bottom:.2f} {window.right:.2f} {window.top:.2f} um")

    nets = read_cells(args.cells)
    def_path = args.def_file or str(Path(args.new).with_suffix(".def"))
    spares = {name: footprint(new, *place) for name, place in placements(def_path, nets).items()}
    outside = [name for name, outline in spares.items() if not window.contains(outline.center())]
    if outside:
        print(f"outside the window: {' '.join(sorted(outside))}")
        spares = {name: outline for name, outline in spares.items() if name not in outside}

    path = Path(args.out)
    path.parent.mkdir(parents=True, exist_ok=True)
    scratch = tempfile.TemporaryDirectory()
    folder = Path(scratch.name)
    scale = args.width / 900
    gap = round(8 * scale)

    # overview
    height = round(args.width * window.height() / window.width())
    layout = picture_layout(new, new_top, window, window.width() / args.width, added, removed, spares)
    render(layout, window, args.width, height, folder / "overview.png", 2)

    # detail panels
    spare_groups = groups(spares)
    letters = "ABCDEFGHIJKLMNOPQRSTUVWXYZ"
    panel_width = (args.width - gap * (len(spare_groups) - 1)) // max(1, len(spare_groups)) - 2
    panel_height = round(DETAIL_HEIGHT * scale)
    overview_marks = ["-fill", "none", "-stroke", TEXT, "-strokewidth", "1"]
    overview_letters = ["-stroke", "none", "-fill", TEXT, "-font", "DejaVu-Sans-Bold",
                        "-pointsize", f"{13 * scale:.0f}", "-undercolor", "#ffffffc0"]
    panels = []
    numbered = []
    for letter, (box, members) in zip(letters, spare_groups):
        detail = fitted(box.enlarged(DETAIL_PAD, DETAIL_PAD), panel_width, panel_height) & window
        layout = picture_layout(new, new_top, detail, detail.width() / panel_width, added, removed,
                                {name: spares[name] for name in members})
        panel = folder / f"detail_{letter}.png"
        render(layout, detail, panel_width, panel_height, panel, 2)

        x1, y1 = pixel(db.DPoint(detail.left, detail.top), window, args.width, height)
        x2, y2 = pixel(db.DPoint(detail.right, detail.bottom), window, args.width, height)
        overview_marks += ["-draw", f"rectangle {x1:.0f},{y1:.0f} {x2:.0f},{y2:.0f}"]
        overview_letters += ["-annotate", f"+{x1:.0f}+{y1 - 3:.0f}", f" {letter} "]

        tags = ["-font", "DejaVu-Sans-Bold", "-pointsize", f"{12 * scale:.0f}", "-fill", TEXT,
                "-undercolor", "#ffffffd0", "-gravity", "center"]
        for name in members:
            numbered.append((len(numbered) + 1, name))
            x, y = pixel(spares[name].center(), detail, panel_width, panel_height)
            tags += ["-annotate", f"{x - panel_width / 2:+.0f}{y - panel_height / 2:+.0f}", str(len(numbered))]
        caption = (f" {letter}: {detail.left:.1f}, {detail.bottom:.1f} to {detail.right:.1f}, "
                   f"{detail.top:.1f} um ")
        subprocess.run(["convert", str(panel), *tags, "-gravity", "northwest", "-font", "DejaVu-Sans",
                        "-pointsize", f"{11 * scale:.0f}", "-annotate", "+2+2", caption,
                        "-bordercolor", "#808080", "-border", "1", str(panel)], check=True)
        panels.append(str(panel))

    entries = [
        ("metal added in 1.2", ADDED, ADDED),
        ("via added in 1.2", ADDED_VIA, ADDED_VIA),
        ("metal removed from 1.1", REMOVED, REMOVED),
        ("via removed from 1.1", REMOVED_VIA, REMOVED_VIA),
        ("spare cell used", BACKGROUND, SPARE),
        ("cell boundary, M2 to M7 of 1.2", MUTED["M3"], BOUNDARY_COLOUR),
    ]
    note = (f"Window {window.left:.1f}, {window.bottom:.1f} to {window.right:.1f}, {window.top:.1f} um "
            f"({window.width():.1f} x {window.height():.1f} um), changes on M2 to M7 and V1 to V6 drawn wider.")
    palette = ["+dither", "-colors", str(args.colors)] if args.colors else []
    row = ["(", *panels, "-background", BACKGROUND, "-splice", f"{gap}x0", "+append", "-chop", f"{gap}x0", ")"]
    subprocess.run(["convert", "(", *key_panel(entries, args.title, note, args.width, scale), ")",
                    "(", str(folder / "overview.png"), *overview_marks, *overview_letters, ")",
                    "(", "-size", f"{args.width}x{gap}", f"xc:{BACKGROUND}", ")", *row,
                    "(", *names_panel(numbered, nets, args.width, scale), ")",
                    "-background", BACKGROUND, "-append", "+repage", "-depth", "8", *palette,
                    "-define", "png:exclude-chunks=date,time",
                    "-set", "comment", f"generated by {GENERATOR}", str(path)], check=True)
    scratch.cleanup()
    print(f"{path}: {args.width} px wide, {len(spares)} spare cells in {len(spare_groups)} groups")


if __name__ == "__main__":
    main()
