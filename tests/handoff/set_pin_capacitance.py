#!/usr/bin/env python3
"""Copy a Liberty view with one input pin's capacitance set to another value, as a bad input for
check_views.py: a view whose pin still carries a long wire that the layout's port buffer hides from
the top, or one that lost the wire that its pin drives."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--capacitance", type=float, required=True, help="fF on the pin")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.view) as handle:
        lines = handle.read().split("\n")
    try:
        start = lines.index(f'    pin("{args.pin}") {{')
    except ValueError:
        raise SystemExit(f"set-pin-capacitance: no pin {args.pin}")
    changed = 0
    before = None
    value = f"{args.capacitance:.6f}"
    for number in range(start + 1, len(lines)):
        line = lines[number]
        if re.match(r"\s*(pin|bus)\s*\(", line) or re.match(r"\s*timing\s*\(", line):
            break
        match = re.match(r"(\s*)(capacitance|rise_capacitance|fall_capacitance)\s*:\s*([-0-9.eE]+)\s*;", line)
        if match:
            if match.group(2) == "capacitance":
                before = float(match.group(3))
            lines[number] = f"{match.group(1)}{match.group(2)} : {value};"
            changed += 1
            continue
        match = re.match(r"(\s*)(rise_capacitance_range|fall_capacitance_range)\s*\(", line)
        if match:
            lines[number] = f"{match.group(1)}{match.group(2)} ({value}, {value});"
            changed += 1
    if changed != 5 or before is None:
        raise SystemExit(f"set-pin-capacitance: {args.pin} has {changed} of the 5 capacitance lines")
    if abs(before - args.capacitance) < 1.0:
        raise SystemExit(f"set-pin-capacitance: {args.pin} holds {before:.2f} fF already")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"set-pin-capacitance: {args.output}: {args.pin} from {before:.2f} to {args.capacitance:.2f} fF")


if __name__ == "__main__":
    main()
