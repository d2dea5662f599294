#!/usr/bin/env python3
"""Placement note for the NPU top: where each bank, lane pair and port group sits."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from defread import Def, lef_cells  # noqa: E402

BITS_PER_LANE = 32
LANES_PER_BANK = 2
SPARE_CELLS = ["INV", "NAND2", "NOR2", "AOI21", "AOI22", "AO22", "SDFH", "TIELO"]
SPARE_OUTPUTS = {"Y", "QN", "L", "H"}
ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


def span(boxes, axis):
    """Lowest and highest pin centre along x (0) or y (1)."""
    centres = [(box[axis] + box[axis + 2]) / 2 for box in boxes]
    return min(centres), max(centres)


def edge_of(boxes, die, notch):
    """Edge that holds every one of the pins, and the axis along it."""
    edges = {
        "west": lambda box: box[0] == die[0],
        "south": lambda box: box[1] == die[1],
        "notch west": lambda box: box[2] == notch[0] and box[1] >= notch[1],
        "notch south": lambda box: box[3] == notch[1] and box[0] >= notch[0],
    }
    for name, test in edges.items():
        if all(test(box) for box in boxes):
            return name, 0 if name in ("south", "notch south") else 1
    raise SystemExit(f"placement-note: pins {boxes[:2]} do not sit on one edge")


def port_boxes(layout, pattern):
    return [pin["box"] for name, pin in layout.pins.items() if re.fullmatch(pattern, name)]


def describe(boxes, die, notch):
    if not boxes:
        raise SystemExit("placement-note: a port group has no placed pins")
    edge, axis = edge_of(boxes, die, notch)
    low, high = span(boxes, axis)
    return edge, f"{'x' if axis == 0 else 'y'} {low:.3f} to {high:.3f}"


def bus_boxes(layout, bus, first, count):
    boxes = []
    for bit in range(first, first + count):
        pin = layout.pins.get(f"{bus}[{bit}]")
        if pin is None or "box" not in pin:
            raise SystemExit(f"placement-note: {bus}[{bit}] is not placed")
        boxes.append(pin["box"])
    return boxes


def spare_groups(layout, notch):
    """Origin, leg, free cells by kind and cells in use of each spare group, from the instances
    named spare_gNN_*. A gate or flop is in use once its output is on a net; the tie cell, once its
    net reaches a pin outside the group."""
    members = {}
    for name, component in layout.components.items():
        group = re.match(r"(spare_g\d+)_", name)
        if not group:
            continue
        kind = re.match(r"([A-Z0-9]+?)x\d", component["master"])
        if not kind or kind.group(1) not in SPARE_CELLS:
            raise SystemExit(f"placement-note: spare {name} is a {component['master']}")
        if component["x"] is None:
            raise SystemExit(f"placement-note: spare {name} is not placed")
        members.setdefault(group.group(1), []).append((kind.group(1), component["x"], component["y"], name))
    driven = {}
    for net, pins in layout.nets.items():
        for instance, pin in pins:
            if pin in SPARE_OUTPUTS and instance.startswith("spare_g"):
                driven[instance] = net
    rows = []
    reach = [0.0, 0.0]
    used_total = 0
    for group in sorted(members, key=lambda g: int(g[len("spare_g"):])):
        cells = members[group]
        x = min(cell[1] for cell in cells)
        y = min(cell[2] for cell in cells)
        reach[0] = max(reach[0], max(cell[1] for cell in cells) - x)
        reach[1] = max(reach[1], max(cell[2] for cell in cells) - y)
        leg = "south" if x >= notch[0] else "west"
        used = []
        for kind, _, _, name in sorted(cells, key=lambda cell: cell[3]):
            net = driven.get(name)
            if kind == "TIELO":
                outside = [f"{i}/{p}" for i, p in layout.nets.get(net, []) if not i.startswith(group + "_")]
                if outside:
                    used.append(f"``{name[len(group) + 1:]}`` ({', '.join(outside)})")
            elif net is not None:
                used.append(f"``{name[len(group) + 1:]}`` ({net})")
                used_total += 1
        counts = [sum(1 for cell in cells if cell[0] == kind and (kind == "TIELO" or cell[3] not in driven))
                  for kind in SPARE_CELLS]
        rows.append([f"``{group}``", leg, f"({x:.3f}, {y:.3f})"] + [str(n) for n in counts]
                    + [", ".join(used) if used else "none"])
    return rows, reach, used_total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--bank-lef", required=True)
    parser.add_argument("--revision", required=True, help="the release or revision that the layout is, such as 1.1")
    parser.add_argument("--run", required=True, help="the run or layout that the DEF comes from")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    layout = Def(args.def_path)
    die = layout.die
    if len(layout.blockages) != 1:
        raise SystemExit(f"placement-note: expected one notch blockage, found {len(layout.blockages)}")
    notch = layout.blockages[0]
    bank_cells = lef_cells([args.bank_lef])
    if len(bank_cells) != 1:
        raise SystemExit(f"placement-note: {args.bank_lef} holds {len(bank_cells)} macros, not one")
    bank_master, bank_size = next(iter(bank_cells.items()))

    banks = {}
    for name, component in layout.components.items():
        if component["master"] == bank_master:
            index = re.search(r"g_bank\[(\d+)\]", name)
            if not index:
                raise SystemExit(f"placement-note: bank {name} has no index")
            banks[int(index.group(1))] = (name, component)
    if sorted(banks) != list(range(len(banks))) or not banks:
        raise SystemExit(f"placement-note: bank indices {sorted(banks)} are not 0 to N-1")
    lanes = LANES_PER_BANK * len(banks)
    lane_bits = BITS_PER_LANE * LANES_PER_BANK

    rows = []
    for k in sorted(banks):
        name, component = banks[k]
        psum_edge, psum_span = describe(bus_boxes(layout, "psum_data", k * lane_bits, lane_bits), die, notch)
        drain_edge, drain_span = describe(bus_boxes(layout, "drain_data", k * lane_bits, lane_bits), die, notch)
        if psum_edge != "west" or not drain_edge.startswith("notch"):
            raise SystemExit(f"placement-note: bank {k} has psum pins on {psum_edge} and drain pins on {drain_edge}")
        x, y = component["x"], component["y"]
        rows.append([
            f"``{name}``",
            f"{LANES_PER_BANK * k}, {LANES_PER_BANK * k + 1}",
            f"({x:.3f}, {y:.3f})",
            f"{component['orient']} ({ORIENTATIONS[component['orient']]})",
            f"x {x:.3f} to {x + bank_size['width']:.3f}, y {y:.3f} to {y + bank_size['height']:.3f}",
            psum_span,
            f"{drain_edge}, {drain_span}",
        ])

    groups = [
        ("psum_valid, psum_first, psum_last, psum_group", r"psum_(valid|first|last|group.*)"),
        ("drain_valid, drain_ready, drain_row, drain_group", r"drain_(valid|ready|row.*|group.*)"),
        ("clocks, resets, layer control, irq, scan", r"(clk|csr_clk|rst_n|csr_rst_n|layer_.*|irq|scan_.*)"),
        ("AXI4-Lite", r"axil_.*"),
    ]
    group_rows = []
    for label, pattern in groups:
        edge, where = describe(port_boxes(layout, pattern), die, notch)
        group_rows.append([label, edge, where])

    spares = spare_groups(layout, notch)

    with open(args.output, "w") as out:
        write_note(out, args, die, notch, lanes, rows, group_rows, spares)


def table(out, header, rows):
    out.write(".. list-table::\n   :header-rows: 1\n\n")
    for row in [header] + rows:
        out.write(f"   * - {row[0]}\n")
        for cell in row[1:]:
            out.write(f"     - {cell}\n")
    out.write("\n")


def write_note(out, args, die, notch, lanes, rows, group_rows, spares):
    title = "Placement of lanes and banks"
    out.write(f".. Revision {args.revision}, generated by 'make handoff' with flow/placement_note.py from "
              f"{os.path.basename(args.def_path)}, {args.run}.\n.. Edit the script, not this file.\n\n")
    out.write(f"{title}\n{'=' * len(title)}\n\n")
    out.write(
        f"The buffer is an L of {die[2] - die[0]:.3f} by {die[3] - die[1]:.3f} um. Its LEF gives the whole box as "
        f"the size and draws the L as an OVERLAP shape. "
        f"The notch from ({notch[0]:.3f}, {notch[1]:.3f}) to the northeast corner is left free for the vector "
        f"unit. This layout has {lanes} lanes in {len(rows)} banks. Bank k holds lanes 2k and 2k+1, so it "
        f"takes psum_data and drain_data bits 64k to 64k+63. Coordinates are in um from the die's lower-left "
        f"corner, and pin spans give the first and last pin centre of the bank's 64 bits.\n\n")
    out.write("Banks\n-----\n\n")
    table(out, ["Bank instance", "Lanes", "Origin", "Orientation", "Extent", "psum pins, west edge",
                "drain pins"], rows)
    out.write("Other ports\n-----------\n\n")
    table(out, ["Ports", "Edge", "Span"], group_rows)

    spare_rows, reach, used_total = spares
    if not spare_rows:
        return
    total = sum(int(count) for row in spare_rows for count in row[3:-1]) + used_total
    out.write("Spare cells\n-----------\n\n")
    out.write(
        f"The layout holds {total} spare cells in {len(spare_rows)} groups. A group's origin is the lowest x and "
        f"the lowest y of its cells' origins, which lie at most {reach[0]:.3f} um east and {reach[1]:.3f} um north "
        f"of it. Every input of a free cell is tied to the group's TIELO cell through the net ``spare_gNN_tie``, "
        f"and its output is open. AO22 serves as the 2-input mux, with one of the group's inverters giving the "
        f"inverted select. The SDFH flops are clocked by ``clk`` and sit on no scan chain.\n\n")
    if used_total:
        out.write(f"A fix in metal has taken {used_total} of them. The table counts the free cells of each kind, "
                  f"and names the cells in use with the nets that they drive, and any pin outside the group "
                  f"that a group's tie cell now holds low.\n\n")
    else:
        out.write("No spare cell is in use. The table counts the free cells of each kind.\n\n")
    table(out, ["Group", "Leg", "Origin"] + SPARE_CELLS + ["In use"], spare_rows)


if __name__ == "__main__":
    main()
