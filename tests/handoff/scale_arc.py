#!/usr/bin/env python3
"""Copy a Liberty view with one table of one pin's late arc scaled, as a bad input for check_views.py."""

import argparse
import re


def closing(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise SystemExit("scale-arc: unbalanced braces")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--table", required=True, help="e.g. cell_rise or rise_constraint")
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.view) as handle:
        text = handle.read()
    pin_start = text.find(f'pin("{args.pin}")')
    if pin_start < 0:
        raise SystemExit(f"scale-arc: no pin {args.pin}")
    pin_end = closing(text, pin_start)

    # the first timing group without an sdf_cond that holds the table
    position = pin_start
    while True:
        position = text.find("timing()", position, pin_end)
        if position < 0:
            raise SystemExit(f"scale-arc: {args.pin} has no late arc with {args.table}")
        group_end = closing(text, position)
        group = text[position:group_end]
        if "sdf_cond" not in group and re.search(rf"\b{args.table}\(", group):
            break
        position = group_end

    table = re.search(rf"\b{args.table}\([^)]*\)\s*\{{[^}}]*?values\((.*?)\);", group, flags=re.S)

    def scale(match):
        return f"{float(match.group(0)) * args.factor:.2f}"

    values = re.sub(r"-?\d+(\.\d+)?(e-?\d+)?", scale, table.group(1))
    group = group[:table.start(1)] + values + group[table.end(1):]
    with open(args.output, "w") as out:
        out.write(text[:position] + group + text[group_end:])
    print(f"scale-arc: {args.table} of {args.pin} times {args.factor} in {args.output}")


if __name__ == "__main__":
    main()
