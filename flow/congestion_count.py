#!/usr/bin/env python3
"""Gcells over the adjusted capacity in the global router's congestion report."""

import argparse
import re
import sys
from collections import Counter

NUMBER = r"-?\d+(?:\.\d+)?"
KIND = re.compile(r"violation type: (\w+) congestion$")
SOURCES = re.compile(r"srcs:( \S+)*$")
COMMENT = re.compile(r"comment: capacity:\d+ usage:\d+ congestion:(\d+)$")
BOX = re.compile(rf"bbox = \(({NUMBER}), ({NUMBER})\) - \(({NUMBER}), ({NUMBER})\) on Layer \S+$")

# Each marker is four lines, in this order
RECORD = (KIND, SOURCES, COMMENT, BOX)


class ReportError(Exception):
    pass


def read_markers(path):
    """Markers of the report as (direction, gcell box, tracks over), one per gcell and direction."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    except UnicodeDecodeError:
        raise ReportError(f"{path}: not a text report")

    markers = []
    fields = []
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line:
            continue
        match = RECORD[len(fields)].match(line)
        if not match:
            raise ReportError(f"{path}:{number}: cannot read '{line[:80]}'")
        fields.append(match)
        if len(fields) < len(RECORD):
            continue
        kind, _, comment, box = fields
        tracks = int(comment.group(1))
        if tracks < 1:
            raise ReportError(f"{path}:{number - 1}: marker with no track over capacity")
        markers.append((kind.group(1).lower(), tuple(float(box.group(n)) for n in range(1, 5)), tracks))
        fields = []
    if fields:
        raise ReportError(f"{path}: the last marker is cut short")

    # An empty file fails as well, because it cannot be told apart from one cut short
    if not markers:
        raise ReportError(f"{path}: no markers")
    return markers


def gcell_overflow(markers):
    """Tracks over capacity in each gcell, both directions added."""
    tracks = Counter()
    for _, box, over in markers:
        tracks[box] += over
    return tracks


def summary(markers):
    """Gcells over the adjusted capacity, tracks over in all, and markers by direction."""
    directions = Counter(kind for kind, _, _ in markers)
    return len(gcell_overflow(markers)), sum(over for _, _, over in markers), directions


def count(path):
    return summary(read_markers(path))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", metavar="REPORT")
    args = parser.parse_args()
    failed = False
    for path in args.reports:
        try:
            gcells, tracks, _ = count(path)
        except ReportError as error:
            print(f"congestion count: {error}", file=sys.stderr)
            failed = True
            continue
        print(f"{path}  {gcells} gcells  {tracks} tracks")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
