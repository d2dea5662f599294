#!/usr/bin/env python3
"""Every bit-sliced datapath register must stand within 2 um of the site that the slice script gave it."""

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from defread import Def, clean  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sites", required=True, help="site report of the slice script")
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the stage to check")
    parser.add_argument("--tolerance", type=float, default=2.0, help="largest distance in um")
    args = parser.parse_args()

    sites = []
    for line in open(args.sites):
        if line.startswith("#") or not line.strip():
            continue
        name, stage, lane, bit, x, y = line.split()
        sites.append((clean(name), stage, int(lane), int(bit), float(x), float(y)))
    if not sites:
        print(f"FAIL  no sites in {args.sites}")
        return 1

    layout = Def(args.layout)
    missing = []
    moved = []
    worst = 0.0
    for name, stage, lane, bit, x, y in sites:
        entry = layout.components.get(name)
        if entry is None or entry["x"] is None:
            missing.append(name)
            continue
        distance = math.hypot(entry["x"] - x, entry["y"] - y)
        worst = max(worst, distance)
        if distance > args.tolerance:
            moved.append((distance, name, stage, lane, bit))

    for distance, name, stage, lane, bit in sorted(moved, reverse=True)[:10]:
        print(f"moved {distance:.2f} um: {name} ({stage}, lane {lane}, bit {bit})")
    for name in missing[:10]:
        print(f"missing: {name}")
    failed = bool(moved or missing)
    print(f"{'FAIL' if failed else 'pass'}  {len(sites)} registers, {len(moved)} beyond "
          f"{args.tolerance:g} um, {len(missing)} missing, worst {worst:.2f} um")
    print(f"{0 if failed else 1} passed, {1 if failed else 0} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
