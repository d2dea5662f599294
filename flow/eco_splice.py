#!/usr/bin/env python3
"""Put the ECO's newly routed nets into the edited layout's DEF."""

import argparse
import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)")


def net_entries(path):
    """Lines of the NETS section, and each net's entry as (first, last) line indices."""
    with open(path) as handle:
        lines = handle.readlines()
    start = next((i for i, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None or end < start:
        sys.exit(f"eco-splice: {path} has no NETS section")
    entries = {}
    i = start + 1
    while i < end:
        match = ENTRY.match(lines[i])
        if not match:
            sys.exit(f"eco-splice: {path}:{i + 1}: expected a net, read {lines[i].strip()!r}")
        first = i
        while not lines[i].rstrip().endswith(";"):
            i += 1
            if i >= end:
                sys.exit(f"eco-splice: {path}: net {match.group(1)} runs past END NETS")
        entries[match.group(1)] = (first, i)
        i += 1
    return lines, entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edited", required=True, help="DEF with every net but the touched ones routed")
    parser.add_argument("--routed", required=True, help="DEF of the session that routed the touched nets")
    parser.add_argument("--nets", required=True, help="touched nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        touched = [line.strip() for line in handle if line.strip()]
    if not touched:
        sys.exit("eco-splice: no touched nets listed")
    lines, entries = net_entries(args.edited)
    routed_lines, routed_entries = net_entries(args.routed)

    replace = {}
    for name in touched:
        if name not in entries or name not in routed_entries:
            sys.exit(f"eco-splice: net {name} is missing from one of the layouts")
        first, last = routed_entries[name]
        entry = routed_lines[first:last + 1]
        if not any("+ ROUTED" in line for line in entry):
            sys.exit(f"eco-splice: net {name} has no wiring in {args.routed}")
        old_first, old_last = entries[name]
        if any("+ ROUTED" in line for line in lines[old_first:old_last + 1]):
            sys.exit(f"eco-splice: net {name} still has wiring in {args.edited}")
        replace[old_first] = (old_last, entry)

    with open(args.out, "w") as out:
        i = 0
        while i < len(lines):
            if i in replace:
                last, entry = replace[i]
                out.writelines(entry)
                i = last + 1
            else:
                out.write(lines[i])
                i += 1
    print(f"eco-splice: {len(replace)} nets spliced into {args.out}")


if __name__ == "__main__":
    main()
