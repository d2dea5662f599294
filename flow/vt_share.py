#!/usr/bin/env python3
"""Share of SLVT cells in a flat layout netlist, against the specification's cap."""

import argparse
import collections
import re
import sys

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
# Taps, fill and decaps carry no logic. They are left out of the count, so that fill added at the
# end of the flow cannot dilute the share.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^(\w+)_ASAP7_75t_(\w+)$")
STATEMENT = re.compile(r"(?:\\\S*\s|[^;\\])*;")
DECLARATION = re.compile(r"^(module|input|output|inout|wire|assign|supply0|supply1|tri)\b")
INSTANCE = re.compile(r"^(\w+)\s+(\\\S+|\w+)\s*\(")


def count_masters(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"^\s*module\b", text, flags=re.M)
    if len(modules) != 1:
        sys.exit(f"vt-share: {path} holds {len(modules)} modules, not one flat module")
    body = text.replace("endmodule", ";")
    masters = collections.Counter()
    for match in STATEMENT.finditer(body):
        statement = match.group(0)[:-1].strip()
        if not statement or DECLARATION.match(statement):
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            sys.exit(f"vt-share: cannot read this statement of {path}: {statement[:120]}")
        masters[instance.group(1)] += 1
    if not masters:
        sys.exit(f"vt-share: no cells in {path}")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--cap-percent", type=float, default=25.0)
    args = parser.parse_args()

    flavours = collections.Counter()
    physical = 0
    macros = 0
    for master, count in count_masters(args.netlist).items():
        if master in args.macros:
            macros += count
            continue
        cell = CELL.match(master)
        if not cell or cell.group(2) not in FLAVOURS:
            sys.exit(f"vt-share: {master} is neither a kit cell of a known flavour nor a listed macro")
        if PHYSICAL.match(master):
            physical += count
            continue
        flavours[FLAVOURS[cell.group(2)]] += count

    total = sum(flavours.values())
    share = 100.0 * flavours["SLVT"] / total
    print(f"{'flavour':8} {'cells':>8} {'share':>7}")
    for flavour in FLAVOURS.values():
        print(f"{flavour:8} {flavours[flavour]:8d} {100.0 * flavours[flavour] / total:6.2f}%")
    print(f"{'total':8} {total:8d}")
    print(f"not counted: {macros} macros, {physical} taps, fill and decaps")
    if share > args.cap_percent:
        print(f"VT-SHARE FAIL: SLVT {share:.2f}% of cells, over the cap of {args.cap_percent:g}%")
        return 1
    print(f"VT-SHARE PASS: SLVT {share:.2f}% of cells, cap {args.cap_percent:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
