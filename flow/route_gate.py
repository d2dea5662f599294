#!/usr/bin/env python3
"""Hold the final layout to zero router violations, met slack and full routing,
unless signoff/pending lists the miss."""

import argparse
import pathlib
import sys

# figure, bound, pending key that may excuse a miss
RULES = (
    ("drc_markers", lambda value: value == 0, "flow:route:drc"),
    ("slow_setup_wns_ps", lambda value: value >= 0, "flow:route:setup"),
    ("fast_setup_wns_ps", lambda value: value >= 0, "flow:route:setup"),
    ("slow_hold_wns_ps", lambda value: value >= 0, "flow:route:hold"),
    ("fast_hold_wns_ps", lambda value: value >= 0, "flow:route:hold"),
    ("unrouted_nets", lambda value: value == 0, "flow:route:unrouted"),
    ("supplies_connected", lambda value: value == 1, "flow:route:supplies"),
)


def read_figures(paths):
    figures = {}
    for path in paths:
        for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                sys.exit(f"route gate: {path}:{number}: cannot read '{line}'")
            if words[0] == "stage":
                continue
            try:
                figures[words[0]] = float(words[1])
            except ValueError:
                sys.exit(f"route gate: {path}:{number}: '{words[1]}' is not a number")
    return figures


def read_corner(path, corner):
    """Setup and hold of one corner's functional report, as the flow's figures of that corner."""
    figures = {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] in ("setup_wns_ps", "hold_wns_ps"):
            try:
                figures[f"{corner}_{words[0]}"] = float(words[1])
            except ValueError:
                sys.exit(f"route gate: {path}: '{words[1]}' is not a number")
    if len(figures) != 2:
        sys.exit(f"route gate: {path} lacks setup_wns_ps or hold_wns_ps")
    return figures


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip() and not line.lstrip().startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--slow", help="functional report of the slow corner, in place of the flow's slow figures")
    parser.add_argument("--fast", help="functional report of the fast corner, in place of the flow's fast figures")
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    figures = read_figures(args.reports)
    for corner in ("slow", "fast"):
        if getattr(args, corner):
            figures.update(read_corner(getattr(args, corner), corner))
    listed = pending_keys(pathlib.Path(args.pending))
    failures = 0
    for name, holds, key in RULES:
        if name not in figures:
            print(f"FAIL {name}: missing from the reports")
            failures += 1
        elif holds(figures[name]):
            print(f"pass {name} {figures[name]:g}")
        elif key in listed:
            print(f"open {name} {figures[name]:g} (listed as {key})")
        else:
            print(f"FAIL {name} {figures[name]:g}")
            failures += 1
    print("route gate:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
