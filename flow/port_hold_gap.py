#!/usr/bin/env python3
"""Hold or setup slack at the ends next to the ports, the flow's view against sign-off's, by port group.

Reads the flow's close ends (port_hold_gap.tcl) and the slack of every end that sign-off's timing
check lists for the functional mode: hold at SS and FF, or setup at SS. A positive gap is an end
that the flow reads better than sign-off does, which the flow's repair then leaves short.
"""

import argparse
import collections
import os
import re
import sys

PORT = re.compile(r"^[a-z_]+(\[\d+\])?$")
CORNERS = {"slow": "SS", "fast": "FF"}


def group(start, end):
    if PORT.match(start):
        return "input " + re.sub(r"\[\d+\]", "", start)
    if PORT.match(end):
        return "output " + re.sub(r"\[\d+\]", "", end)
    return "register to register"


def read_signoff(path, check):
    ends = {}
    if not os.path.exists(path):
        sys.exit(f"port-gap: no sign-off timing facts at {path}")
    side = "min" if check == "hold" else "max"
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "slack" and fields[1] == side and fields[2] == check:
            ends[fields[5]] = (float(fields[4]) * 1000.0, fields[6])
    if not ends:
        sys.exit(f"port-gap: {path} lists no {check} slack")
    return ends


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="close hold ends of the flow's session")
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder for the functional mode")
    parser.add_argument("--check", choices=["hold", "setup"], default="hold")
    args = parser.parse_args()
    corners = CORNERS if args.check == "hold" else {"slow": "SS"}

    flow = collections.defaultdict(dict)
    for line in open(args.flow):
        scene, slack, end, start = line.rstrip("\n").split("\t")
        flow[scene][end] = (float(slack), start)
    if not flow:
        sys.exit(f"port-gap: {args.flow} lists no end")

    print(f"{'corner':6} {'ends':28} {'count':>6} {'gap min':>8} {'median':>7} {'max':>6}  worst end (flow / sign-off ps)")
    for scene, corner in corners.items():
        signoff = read_signoff(os.path.join(args.signoff, corner, "sta.tsv"), args.check)
        gaps = collections.defaultdict(list)
        for end, (slack, start) in flow[scene].items():
            if end in signoff:
                theirs, their_start = signoff[end]
                gaps[group(their_start, end)].append((slack - theirs, slack, theirs, end))
        if not gaps:
            sys.exit(f"port-gap: no end in common at {corner}")
        for name, items in sorted(gaps.items()):
            items.sort()
            values = [item[0] for item in items]
            worst = items[-1]
            print(f"{corner:6} {name:28} {len(items):6d} {values[0]:8.1f} {values[len(values) // 2]:7.1f} "
                  f"{values[-1]:6.1f}  {worst[3]} ({worst[1]:.1f} / {worst[2]:.1f})")


if __name__ == "__main__":
    main()
