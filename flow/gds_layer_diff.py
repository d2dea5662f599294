#!/usr/bin/env python3
# Compares two GDS files layer by layer, flattened from the top cell, and lists the layers
# whose geometry or labels differ.
#
# With --expect-only metal, a layer is metal when its name in the kit's layer map (or the
# technology file, for V0.LABEL) begins with M1..M9 or V0..V9, whatever the purpose. Every
# other named layer is base (well, fin, gate, gate cut, active, implants, LIG, LISD,
# threshold layers, boundary, text, die area, placement blockage) and must not differ. An
# unnamed layer fails whether it differs or not. M1 and V0 also carry cell layout, so a
# difference on them passes with a note.
#
#   python3 flow/gds_layer_diff.py --old A.gds --new B.gds --top acb \
#     [--layermap KIT.lyp ...] [--expect-only metal] [--jobs 4]

import argparse
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

KIT_DIR = os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "KLayout")

# The final GDS is written from the DEF, whose reader puts the placement blockage on the
# first free layer. The kit names neither the layer nor its number.
FLOW_LAYERS = {(31, 0): "PLACEMENT_BLK"}

METAL_NAME = re.compile(r"(M[1-9]|V[0-9])", re.IGNORECASE)
CELL_METAL_NAME = re.compile(r"(M1|V0)", re.IGNORECASE)


def fail(message):
    print(f"GDS-DIFF FAIL: {message}")
    sys.exit(1)


# Layer names
def read_lyp(path, names):
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", entry.findtext("source") or "")
        if not source:
            continue
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        if name:
            names.setdefault((int(source.group(1)), int(source.group(2))), name)


def read_lyt(path, names):
    for layer_map in ElementTree.parse(path).getroot().iter("layer-map"):
        for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", layer_map.text or ""):
            names.setdefault((int(layer), int(datatype)), name)


def read_layermap(path, names):
    for line in open(path):
        fields = line.split("#")[0].split()
        if len(fields) >= 4 and fields[2].isdigit() and fields[3].isdigit():
            names.setdefault((int(fields[2]), int(fields[3])), f"{fields[0]} {fields[1]}")


def layer_names(paths):
    names = {}
    for path in paths:
        try:
            if path.endswith(".lyp"):
                read_lyp(path, names)
                # The technology file that uses these properties also names the layers the
                # LEF/DEF reader writes, such as the die area on 235/0.
                folder = os.path.dirname(os.path.abspath(path))
                for technology in sorted(os.listdir(folder)):
                    if technology.endswith(".lyt") and \
                            ElementTree.parse(os.path.join(folder, technology)).getroot().findtext(
                                "layer-properties_file") == os.path.basename(path):
                        read_lyt(os.path.join(folder, technology), names)
            elif path.endswith(".lyt"):
                read_lyt(path, names)
            else:
                read_layermap(path, names)
        except (OSError, ElementTree.ParseError) as error:
            fail(f"cannot read layer map {path}: {error}")
    for key, name in FLOW_LAYERS.items():
        names.setdefault(key, name)
    return names


def layer_class(name):
    if not name:
        return "unknown"
    word = re.split(r"[\s.]", name)[0]
    return "metal" if METAL_NAME.fullmatch(word) else "base"


# Layouts
def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"{path} has no cell {top_name}")
    if top.bbox().empty():
        fail(f"top cell {top_name} of {path} is empty")
    return layout, top


# Shape count per layer over the flattened top, from each cell's own shapes times the
# number of its placements.
def flat_counts(layout, top):
    placements = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = placements.get(index, 0)
        if count == 0:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + count * instance.size()
    counts = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        counts[(info.layer, info.datatype)] = sum(
            layout.cell(index).shapes(layer_index).size() * count for index, count in placements.items())
    return counts


LAYOUTS = {}


def texts_of(side, key):
    layout, top = LAYOUTS[side]
    index = layout.find_layer(*key)
    if index is None:
        return []
    cells = [top.cell_index()] + list(top.called_cells())
    if all(next(layout.cell(cell).shapes(index).each(db.Shapes.STexts), None) is None for cell in cells):
        return []
    return sorted((text.string, text.x, text.y) for text in db.Texts(top.begin_shapes_rec(index)).each())


# One store per worker, so that the hierarchy of each layout is built once
STORE = []


def compare_layer(key):
    if not STORE:
        STORE.append(db.DeepShapeStore())
        STORE[0].threads = 1
    store = STORE[0]
    regions = []
    for side in ("old", "new"):
        layout, top = LAYOUTS[side]
        index = layout.find_layer(*key)
        regions.append(db.Region() if index is None else db.Region(top.begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    area = 0.0 if difference.is_empty() else difference.area() * LAYOUTS["old"][0].dbu ** 2
    text_differs = texts_of("old", key) != texts_of("new", key)
    return key, area, not difference.is_empty() or text_differs, text_differs


def main():
    parser = argparse.ArgumentParser(description="List the GDS layers whose geometry differs.")
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layermap", action="append",
                        help=".lyp, .lyt or .layermap, may be repeated (default: the kit's .lyp)")
    parser.add_argument("--expect-only", choices=["metal"])
    parser.add_argument("--jobs", type=int, default=4, help="layers compared in parallel")
    args = parser.parse_args()
    start = time.time()

    maps = args.layermap or [os.path.join(KIT_DIR, "asap7.lyp")]
    names = layer_names(maps)

    for side, path in (("old", args.old), ("new", args.new)):
        LAYOUTS[side] = read_layout(path, args.top)
    if abs(LAYOUTS["old"][0].dbu - LAYOUTS["new"][0].dbu) > 1e-12:
        fail(f"database units differ ({LAYOUTS['old'][0].dbu} and {LAYOUTS['new'][0].dbu} um)")

    counts = {side: flat_counts(*LAYOUTS[side]) for side in ("old", "new")}
    keys = sorted(set(counts["old"]) | set(counts["new"]))

    # Largest layers go first so that the workers finish together. The workers are forked
    # and share the layouts read above.
    order = sorted(keys, key=lambda key: -max(counts["old"].get(key, 0), counts["new"].get(key, 0)))
    context = multiprocessing.get_context("fork")
    with context.Pool(max(1, args.jobs)) as pool:
        results = {result[0]: result[1:] for result in pool.imap_unordered(compare_layer, order)}

    # Report
    print(f"GDS-DIFF old {args.old}")
    print(f"GDS-DIFF new {args.new}")
    print(f"{'layer':<9} {'name':<18} {'class':<7} {'shapes old/new':>21} {'xor um2':>12}  result")
    differing = []
    for key in keys:
        area, differs, text_differs = results[key]
        name = names.get(key, "")
        shapes = f"{counts['old'].get(key, 0)}/{counts['new'].get(key, 0)}"
        verdict = "DIFFERS" + (" (labels)" if text_differs else "") if differs else "same"
        layer = f"{key[0]}/{key[1]}"
        print(f"{layer:<9} {name or '-':<18} {layer_class(name):<7} "
              f"{shapes:>21} {area:>12.4f}  {verdict}")
        if differs:
            differing.append(key)

    listed = ", ".join(f"{key[0]}/{key[1]} {names.get(key, '-')}" for key in differing)
    print(f"GDS-DIFF SUMMARY: {len(differing)} of {len(keys)} layers differ" + (f": {listed}" if listed else ""))
    print(f"GDS-DIFF time {time.time() - start:.1f} s with {args.jobs} jobs", file=sys.stderr)

    if args.expect_only is None:
        sys.exit(1 if differing else 0)

    unknown = [key for key in keys if layer_class(names.get(key)) == "unknown"]
    base = [key for key in differing if layer_class(names.get(key)) == "base"]
    cell_metal = [key for key in differing
                  if layer_class(names.get(key)) == "metal" and CELL_METAL_NAME.fullmatch(re.split(r"[\s.]", names[key])[0])]
    if cell_metal:
        listed = ", ".join(f"{key[0]}/{key[1]} {names[key]}" for key in cell_metal)
        print(f"GDS-DIFF NOTE: allowed, but M1 and V0 are also cell layout, so check that only routing changed: {listed}")
    if unknown:
        fail("no name in the layer map for " + ", ".join(f"{key[0]}/{key[1]}" for key in unknown))
    if base:
        fail("base layers differ: " + ", ".join(f"{key[0]}/{key[1]} {names[key]}" for key in base))
    print("GDS-DIFF PASS: no base layer differs")


if __name__ == "__main__":
    main()
