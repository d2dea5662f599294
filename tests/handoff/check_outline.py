#!/usr/bin/env python3
"""Check the block's abstract against its L, and a small top's placement round it."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
from defread import Def, lef_cells  # noqa: E402

# Shapes closer than this to an edge count as on it, in um (a quarter of the 1 nm grid).
EPSILON = 0.00025


def read_outline(path):
    """Die size and the notch's lower-left corner from the floorplan's outline record."""
    values = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words:
                values[words[0]] = [float(word) for word in words[1:]]
    if "die" not in values or "notch" not in values:
        raise SystemExit(f"check-outline: {path} gives no die or notch")
    width, height = values["die"]
    notch_x, notch_y = values["notch"][:2]
    return width, height, notch_x, notch_y


def read_abstract(path, macro):
    """Size, pins as {name: (use, [(layer, shape)])} and obstructions as [(layer, shape)] of one macro.

    A shape is a list of (x, y) corners, so that rectangles and polygons are handled alike.
    """
    with open(path) as handle:
        words = handle.read().replace(";", " ; ").split()
    size = None
    pins = {}
    obstructions = []
    position = 0
    inside = False
    pin = None
    in_obstructions = False
    layer = None
    while position < len(words):
        word = words[position]
        if word == "MACRO":
            inside = words[position + 1] == macro
            position += 2
            continue
        if not inside:
            position += 1
            continue
        if word == "SIZE":
            size = (float(words[position + 1]), float(words[position + 3]))
        elif word == "PIN":
            pin = words[position + 1]
            pins[pin] = ["SIGNAL", []]
        elif word == "USE" and pin:
            pins[pin][0] = words[position + 1]
        elif word == "OBS":
            in_obstructions = True
            pin = None
        elif word == "LAYER":
            layer = words[position + 1]
        elif word in ("RECT", "POLYGON"):
            end = words.index(";", position)
            values = [float(value) for value in words[position + 1:end]]
            if word == "RECT":
                x1, y1, x2, y2 = values
                shape = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
            else:
                shape = list(zip(values[0::2], values[1::2]))
            if in_obstructions:
                obstructions.append((layer, shape))
            elif pin:
                pins[pin][1].append((layer, shape))
            position = end
        elif word == "END" and words[position + 1] == pin:
            pin = None
        elif word == "END" and words[position + 1] == macro:
            break
        position += 1
    if size is None:
        raise SystemExit(f"check-outline: {path} has no macro {macro}")
    return size, pins, obstructions


def inside_polygon(point, polygon):
    x, y = point
    crossings = 0
    for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            crossings += 1
    return crossings % 2 == 1


def coverage_gap(shapes, outline):
    """Area of the notch that the shapes cover and of the outline that they leave, in um2."""
    xs = sorted({x for shape in shapes + [outline] for x, _ in shape})
    ys = sorted({y for shape in shapes + [outline] for _, y in shape})
    extra = missing = 0.0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            centre = ((left + right) / 2, (bottom + top) / 2)
            covered = any(inside_polygon(centre, shape) for shape in shapes)
            wanted = inside_polygon(centre, outline)
            area = (right - left) * (top - bottom)
            if covered and not wanted:
                extra += area
            elif wanted and not covered:
                missing += area
    return extra, missing


def box(shape):
    xs = [x for x, _ in shape]
    ys = [y for _, y in shape]
    return min(xs), min(ys), max(xs), max(ys)


def overlap(first, second):
    """Area shared by two boxes."""
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > EPSILON and height > EPSILON else 0.0


def on_edge(rectangle, outline):
    """Whether a side of the rectangle lies on an edge of the outline, with the rectangle inside it."""
    left, bottom, right, top = rectangle
    centre = ((left + right) / 2, (bottom + top) / 2)
    if not inside_polygon(centre, outline):
        return False
    for (x1, y1), (x2, y2) in zip(outline, outline[1:] + outline[:1]):
        if abs(x1 - x2) < EPSILON:
            low, high = sorted((y1, y2))
            if (abs(left - x1) < EPSILON or abs(right - x1) < EPSILON) and \
                    bottom >= low - EPSILON and top <= high + EPSILON:
                return True
        else:
            low, high = sorted((x1, x2))
            if (abs(bottom - y1) < EPSILON or abs(top - y1) < EPSILON) and \
                    left >= low - EPSILON and right <= high + EPSILON:
                return True
    return False


def check_abstract(args, width, height, notch_x, notch_y, failures):
    size, pins, obstructions = read_abstract(args.abstract, args.macro)
    if abs(size[0] - width) > EPSILON or abs(size[1] - height) > EPSILON:
        failures.append(f"abstract size {size[0]} x {size[1]}, layout {width} x {height}")
    outline = [(0.0, 0.0), (width, 0.0), (width, notch_y), (notch_x, notch_y), (notch_x, height), (0.0, height)]
    notch = (notch_x, notch_y, width, height)

    overlaps = [shape for layer, shape in obstructions if layer == "OVERLAP"]
    if not overlaps:
        failures.append("the abstract has no OVERLAP shape")
    else:
        extra, missing = coverage_gap(overlaps, outline)
        if extra > 0.001 or missing > 0.001:
            failures.append(f"the OVERLAP shapes cover {extra:.2f} um2 outside the L and leave {missing:.2f} um2 of it")

    intruding = [f"obstruction on {layer} at {box(shape)}" for layer, shape in obstructions
                 if layer != "OVERLAP" and overlap(box(shape), notch)]
    off_edge = []
    for name, (use, shapes) in pins.items():
        intruding += [f"pin {name} on {layer} at {box(shape)}" for layer, shape in shapes if overlap(box(shape), notch)]
        if use in ("POWER", "GROUND"):
            continue
        if not shapes or not any(on_edge(box(shape), outline) for _, shape in shapes):
            off_edge.append(f"{name} at {box(shapes[0][1]) if shapes else 'no shape'}")
    for text in intruding[:args.show]:
        failures.append(f"in the notch: {text}")
    if len(intruding) > args.show:
        failures.append(f"in the notch: {len(intruding) - args.show} more shapes")
    for text in off_edge[:args.show]:
        failures.append(f"pin off the L's edges: {text}")
    if len(off_edge) > args.show:
        failures.append(f"{len(off_edge) - args.show} more pins off the L's edges")
    signal_pins = sum(1 for use, _ in pins.values() if use not in ("POWER", "GROUND"))
    print(f"check-outline: abstract {args.abstract}: {signal_pins} signal pins, "
          f"{len(overlaps)} OVERLAP shapes, {len(obstructions) - len(overlaps)} other obstructions")


def check_placement(args, width, height, notch_x, notch_y, failures):
    layout = Def(args.placed)
    sizes = lef_cells(args.cell_lef)
    block = layout.components.get(args.instance)
    if block is None or block["status"] not in ("PLACED", "FIXED") or block["orient"] != "N":
        failures.append(f"{args.instance} is not placed unrotated: {block}")
        return
    origin_x, origin_y = block["x"], block["y"]
    legs = [(origin_x, origin_y, origin_x + width, origin_y + notch_y),
            (origin_x, origin_y + notch_y, origin_x + notch_x, origin_y + height)]
    notch = (origin_x + notch_x, origin_y + notch_y, origin_x + width, origin_y + height)
    in_notch = 0
    cells = 0
    for name, component in layout.components.items():
        if name == args.instance:
            continue
        cells += 1
        size = sizes.get(component["master"])
        if size is None or component["status"] not in ("PLACED", "FIXED"):
            failures.append(f"cell {name} ({component['master']}) is unplaced or unknown")
            continue
        width_cell, height_cell = size["width"], size["height"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width_cell, height_cell = height_cell, width_cell
        rectangle = (component["x"], component["y"], component["x"] + width_cell, component["y"] + height_cell)
        if any(overlap(rectangle, leg) for leg in legs):
            failures.append(f"cell {name} at ({rectangle[0]:.3f}, {rectangle[1]:.3f}) overlaps the L")
        if overlap(rectangle, notch) > 0 and rectangle[0] >= notch[0] - EPSILON and rectangle[1] >= notch[1] - EPSILON:
            in_notch += 1
    print(f"check-outline: placement {args.placed}: {cells} cells, {in_notch} of them in the notch")
    if in_notch < args.notch_cells:
        failures.append(f"{in_notch} cells in the notch, expected at least {args.notch_cells}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--macro", default="acb")
    parser.add_argument("--outline", required=True, help="outline record of the block's floorplan")
    parser.add_argument("--placed", required=True, help="DEF of the small top after placement")
    parser.add_argument("--cell-lef", nargs="+", required=True)
    parser.add_argument("--instance", default="u_acb")
    parser.add_argument("--notch-cells", type=int, default=10, help="cells that the top's netlist pulls into the notch")
    parser.add_argument("--show", type=int, default=5)
    args = parser.parse_args()

    width, height, notch_x, notch_y = read_outline(args.outline)
    failures = []
    check_abstract(args, width, height, notch_x, notch_y, failures)
    check_placement(args, width, height, notch_x, notch_y, failures)
    for text in failures:
        print(f"  FAIL {text}")
    if failures:
        print(f"check-outline: FAIL, {len(failures)} faults")
        sys.exit(1)
    print("check-outline: pass")


if __name__ == "__main__":
    main()
