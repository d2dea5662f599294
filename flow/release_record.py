#!/usr/bin/env python3
"""Print the hand-off views as an RST table of size and SHA-256, for the release record."""

import argparse
import hashlib
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()


def digest_without_date(path):
    """SHA-256 of a SPEF file without its *DATE line, which holds the time of the extraction."""
    sha = hashlib.sha256()
    dated = 0
    with open(path, "rb") as handle:
        for line in handle:
            if line.startswith(b"*DATE "):
                dated += 1
                continue
            sha.update(line)
    if dated != 1:
        sys.exit(f"release-record: {path} has {dated} *DATE lines, expected one")
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", nargs="+", help="files of the hand-off set")
    parser.add_argument("--title", default="Hand-off views")
    args = parser.parse_args()

    missing = [path for path in args.views if not os.path.isfile(path)]
    if missing:
        sys.exit(f"release-record: missing {', '.join(missing)}")

    print(f".. list-table:: {args.title}")
    print("   :header-rows: 1")
    print("   :widths: 20 15 65")
    print()
    print("   * - File")
    print("     - Size (bytes)")
    print("     - SHA-256")
    for path in sorted(args.views, key=os.path.basename):
        print(f"   * - ``{os.path.basename(path)}``")
        print(f"     - {os.path.getsize(path):,}")
        print(f"     - ``{digest(path)}``")
    parasitics = [path for path in sorted(args.views, key=os.path.basename) if path.endswith(".spef")]
    if parasitics:
        print()
        print("SHA-256 of the parasitics without their ``*DATE`` line:")
        print()
        for path in parasitics:
            print(f"- ``{os.path.basename(path)}``: ``{digest_without_date(path)}``")


if __name__ == "__main__":
    main()
