#!/usr/bin/env python3
"""Copy the block's abstract with one fault, as a bad input for check_outline.py."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--output", required=True)
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--pin-inside", metavar="PIN", help="move this pin 10 um into the body")
    fault.add_argument("--overlap-box", action="store_true", help="draw the OVERLAP shape as the whole box")
    args = parser.parse_args()

    with open(args.abstract) as handle:
        text = handle.read()

    if args.pin_inside:
        start = text.find(f"  PIN {args.pin_inside}\n")
        end = text.find(f"  END {args.pin_inside}\n", start)
        if start < 0 or end < 0:
            raise SystemExit(f"bad-abstract: no pin {args.pin_inside}")

        def inward(match):
            x1, y1, x2, y2 = (float(value) for value in match.group(2, 3, 4, 5))
            return f"{match.group(1)}{x1 + 10:.3f} {y1 + 10:.3f} {x2 + 10:.3f} {y2 + 10:.3f} ;"

        pin, count = re.subn(r"(RECT\s+)([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", inward, text[start:end])
        if not count:
            raise SystemExit(f"bad-abstract: pin {args.pin_inside} has no rectangle")
        text = text[:start] + pin + text[end:]
    else:
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
        text, count = re.subn(r"(LAYER OVERLAP ;\s*)POLYGON[^;]*;",
                              rf"\g<1>RECT 0 0 {size.group(1)} {size.group(2)} ;", text)
        if not count:
            raise SystemExit("bad-abstract: no OVERLAP polygon")

    with open(args.output, "w") as out:
        out.write(text)
    print(f"bad-abstract: wrote {args.output}")


if __name__ == "__main__":
    main()
