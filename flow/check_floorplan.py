#!/usr/bin/env python3
"""Holds the floorplan and the placed design to the outline, pin, layer and scan targets."""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from defread import Def, lef_cells  # noqa: E402

START_UTILIZATION = 62.0
UTILIZATION_TOLERANCE = 2.0
NOTCH_SHARE = (20.0, 30.0)
SIGNAL_TOP = 7
SUPPLY_TOP = 9
CHAIN_SPREAD = 0.10
EDGE = 0.05


def layer_number(name):
    return int(re.sub(r"\D", "", name))


def overlaps(a, b):
    return a[0] < b[2] - EDGE and b[0] < a[2] - EDGE and a[1] < b[3] - EDGE and b[1] < a[3] - EDGE


def shape_box(design, shape):
    numbers = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", shape)
    width = 0.0
    head = shape.split()
    if head and re.fullmatch(r"\d+", head[0]):
        width = design.um(head[0])
    xs, ys = [], []
    for x, y in numbers:
        xs.append(design.um(x) if x != "*" else xs[-1])
        ys.append(design.um(y) if y != "*" else ys[-1])
    if not xs:
        return None
    half = width / 2
    return (min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half)


class Check:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def expect(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if ok:
            self.passes += 1
        else:
            self.failures += 1


def notch_of(design):
    x1, y1, x2, y2 = design.die
    for box in design.blockages:
        if abs(box[2] - x2) < EDGE and abs(box[3] - y2) < EDGE:
            return box
    return None


def cell_area(design, cells, placed_only):
    total = 0.0
    for entry in design.components.values():
        if placed_only and entry["status"] is None:
            continue
        cell = cells[entry["master"]]
        if cell["class"] and cell["class"].startswith("CORE SPACER"):
            continue
        total += cell["width"] * cell["height"]
    return total


def check_outline(check, name, design, cells, start, box_limit=None):
    x1, y1, x2, y2 = design.die
    box_area = (x2 - x1) * (y2 - y1)
    if box_limit is not None:
        check.expect(box_area <= box_limit, f"{name}: bounding box {box_area:.1f} um2 (limit {box_limit:.0f})")
    notch = notch_of(design)
    check.expect(notch is not None, f"{name}: placement blockage at the die's northeast corner")
    if notch is None:
        return None
    notch_area = (notch[2] - notch[0]) * (notch[3] - notch[1])
    share = 100.0 * notch_area / box_area
    check.expect(NOTCH_SHARE[0] <= share <= NOTCH_SHARE[1],
                 f"{name}: notch is {share:.1f}% of the bounding box")
    utilization = 100.0 * cell_area(design, cells, placed_only=False) / (box_area - notch_area)
    if start:
        check.expect(abs(utilization - START_UTILIZATION) <= UTILIZATION_TOLERANCE,
                     f"{name}: utilization of the L {utilization:.1f}% "
                     f"(start {START_UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE:.0f})")
    else:
        print(f"info  {name}: utilization of the L {utilization:.1f}%")
    return notch


def check_keepouts(check, name, design, cells, notch):
    inside = [n for n, c in design.components.items()
              if c["x"] is not None and overlaps(
                  (c["x"], c["y"], c["x"] + cells[c["master"]]["width"], c["y"] + cells[c["master"]]["height"]),
                  notch)]
    check.expect(not inside, f"{name}: no cell in the notch ({len(inside)} found{', ' + inside[0] if inside else ''})")
    rows = [r for r in design.rows
            if overlaps((r[1], r[2], r[1] + r[3] * r[4], r[2] + 0.27), notch)]
    check.expect(not rows, f"{name}: no row in the notch ({len(rows)} found)")
    pins = [n for n, p in design.pins.items() if p.get("box") and overlaps(p["box"], notch)]
    check.expect(not pins, f"{name}: no pin in the notch ({len(pins)} found)")
    supply = [s for s in design.special if (b := shape_box(design, s[2])) and overlaps(b, notch)]
    check.expect(not supply, f"{name}: no supply wiring in the notch ({len(supply)} found)")
    wires = [w for w in design.wires if (b := shape_box(design, w[2])) and overlaps(b, notch)]
    check.expect(not wires, f"{name}: no signal wiring in the notch ({len(wires)} found)")


def side_of(box, die, notch):
    x1, y1, x2, y2 = die
    if box[0] <= x1 + EDGE:
        return "west"
    if box[1] <= y1 + EDGE:
        return "south"
    if abs(box[2] - notch[0]) <= EDGE and box[1] >= notch[1] - EDGE:
        return "notch west"
    if abs(box[3] - notch[1]) <= EDGE and box[0] >= notch[0] - EDGE:
        return "notch south"
    if box[2] >= x2 - EDGE:
        return "east"
    if box[3] >= y2 - EDGE:
        return "north"
    return "inside"


def check_pins(check, name, design, notch):
    wrong = []
    for pin, entry in design.pins.items():
        if entry["use"] in ("POWER", "GROUND"):
            continue
        if not entry.get("box"):
            wrong.append((pin, "unplaced"))
            continue
        side = side_of(entry["box"], design.die, notch)
        if pin.startswith("psum_"):
            want = ("west",)
        elif pin.startswith("drain_"):
            want = ("notch west", "notch south")
        else:
            want = ("south",)
        if side not in want:
            wrong.append((pin, side))
    example = f", {wrong[0][0]} on {wrong[0][1]}" if wrong else ""
    check.expect(not wrong, f"{name}: every port on its edge ({len(wrong)} misplaced{example})")

    lanes = sorted((int(m.group(1)), design.pins[p]["box"][1]) for p in design.pins
                   if (m := re.fullmatch(r"psum_data\[(\d+)\]", p)) and design.pins[p].get("box"))
    ordered = all(a[1] < b[1] for a, b in zip(lanes, lanes[1:]))
    check.expect(bool(lanes) and ordered, f"{name}: psum_data bits rise from south to north in lane order")


def check_macros(check, name, design, bank):
    banks = {n: c for n, c in design.components.items() if c["master"] == bank}
    facing = [n for n, c in banks.items() if c["orient"] not in ("N", "FS")]
    fixed = [n for n, c in banks.items() if c["status"] != "FIXED"]
    check.expect(bool(banks) and not facing, f"{name}: {len(banks)} banks with their pins facing west")
    check.expect(bool(banks) and not fixed, f"{name}: every bank fixed")


def check_layers(check, name, design, flow_dir):
    signal = sorted({w[1] for w in design.wires if w[1].startswith("M")}, key=layer_number)
    pins = sorted({p["layer"] for p in design.pins.values()
                   if p["layer"] and p["use"] not in ("POWER", "GROUND")}, key=layer_number)
    high = [layer for layer in signal + pins if layer_number(layer) > SIGNAL_TOP]
    check.expect(not high, f"{name}: signal wires and pins on M1 to M{SIGNAL_TOP} ({', '.join(pins + signal)})")
    supply_pins = {p["layer"] for p in design.pins.values() if p["use"] in ("POWER", "GROUND")}
    supply = {s[1] for s in design.special if s[1].startswith("M")}
    top = max((layer_number(layer) for layer in supply), default=0)
    check.expect(supply_pins == {f"M{SUPPLY_TOP}"} and top == SUPPLY_TOP,
                 f"{name}: supply grid up to M{top}, supply pins on {', '.join(sorted(supply_pins)) or 'none'}")

    settings = ""
    for path in glob.glob(os.path.join(flow_dir, "*.tcl")):
        settings += open(path).read()
    layers = re.findall(r"set_routing_layers\s+-signal\s+M(\d+)-M(\d+)", settings)
    check.expect(bool(layers) and all(int(top) <= SIGNAL_TOP for _, top in layers),
                 f"flow: signal routing layers {', '.join('M%s-M%s' % pair for pair in layers) or 'not set'}")
    grid_pins = re.findall(r"define_pdn_grid\s[^\n]*-pins\s+(M\d+)", settings)
    check.expect(grid_pins == [f"M{SUPPLY_TOP}"], f"flow: supply pins of the grid on {', '.join(grid_pins) or 'none'}")


def check_chains(check, name, design, cells, count):
    where = {}
    for net, members in design.nets.items():
        for member in members:
            where[member] = net
    loads = {}
    for net, members in design.nets.items():
        loads[net] = members

    def successors(net, seen):
        """Scan inputs and scan outputs reached from a net through buffers, inverters and latches."""
        found = []
        for comp, pin in loads.get(net, []):
            if comp == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("port", pin))
                continue
            master = design.components[comp]["master"]
            if pin == "SI":
                found.append(("flop", comp))
            elif (re.match(r"(BUF|INV|HB)", master) and pin == "A") or (master.startswith("DLL") and pin == "D"):
                out = "Q" if master.startswith("DLL") else "Y"
                nxt = where.get((comp, out))
                if nxt and nxt not in seen:
                    seen.add(nxt)
                    found += successors(nxt, seen)
        return found

    # Spare flops are left off the chains, so that a metal fix can take one without restitching.
    flops = {n for n, c in design.components.items()
             if c["master"].startswith("SDFH") and not n.startswith("spare")}
    lengths = []
    visited = set()
    broken = []
    for chain in range(count):
        start = where.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        net = start
        ended = False
        while net:
            nxt = successors(net, {net})
            flops_next = [c for kind, c in nxt if kind == "flop"]
            ports = [c for kind, c in nxt if kind == "port"]
            if len(flops_next) == 1 and not ports:
                flop = flops_next[0]
                if flop in visited:
                    break
                visited.add(flop)
                length += 1
                net = where.get((flop, "QN"))
            else:
                ended = ports == [f"scan_out[{chain}]"] and not flops_next
                break
        if not ended:
            broken.append(chain)
        lengths.append(length)
    check.expect(not broken, f"{name}: {count} chains from scan_in to scan_out"
                 + (f" (broken: {broken})" if broken else ""))
    if lengths and sum(lengths):
        mean = sum(lengths) / len(lengths)
        spread = max(abs(n - mean) / mean for n in lengths)
        check.expect(spread <= CHAIN_SPREAD,
                     f"{name}: chain lengths {min(lengths)} to {max(lengths)}, at most "
                     f"{100 * spread:.1f}% from the mean {mean:.0f}")
    else:
        check.expect(False, f"{name}: chains hold no flops")
    check.expect(visited == flops, f"{name}: every scan flop on a chain "
                 f"({len(flops - visited)} of {len(flops)} left out)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of a later stage")
    parser.add_argument("--lef-dir", required=True, help="platform LEF folder")
    parser.add_argument("--flow-dir", default=os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--scan-chains", type=int, default=12)
    parser.add_argument("--bank", required=True, help="bank macro name")
    parser.add_argument("--box-limit", type=float, help="largest bounding box in um2")
    args = parser.parse_args()

    lefs = glob.glob(os.path.join(args.lef_dir, "asap7sc7p5t_28_*_1x_*.lef")) + \
        [os.path.join(args.lef_dir, args.bank + ".lef")]
    cells = lef_cells(lefs)
    check = Check()

    start = Def(args.floorplan)
    notch = check_outline(check, "floorplan", start, cells, start=True, box_limit=args.box_limit)
    placed = Def(args.placed)
    placed_notch = check_outline(check, "placed", placed, cells, start=False)
    if notch and placed_notch:
        check.expect(notch == placed_notch, "placed: notch unchanged since the floorplan")
        check_keepouts(check, "placed", placed, cells, placed_notch)
        check_pins(check, "placed", placed, placed_notch)
    check_macros(check, "placed", placed, args.bank)
    check_layers(check, "placed", placed, args.flow_dir)
    check_chains(check, "placed", placed, cells, args.scan_chains)

    print(f"{check.passes} passed, {check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
