#!/usr/bin/env python3
"""Prepare the inputs of the equivalence job: the netlist copy and the job file."""

import argparse
import re
import sys
from pathlib import Path


def quoted_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def remove_output(text, top, port):
    # The port leaves the module header and its declaration becomes a wire, so the cells
    # that drive it stay connected.
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"equiv: module {top} not found in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"equiv: port {port} not found in the header of {top}")
    names.remove(port)
    new_header = f"module {top}(" + ",\n    ".join(names) + ");"
    text = text[:header.start()] + new_header + text[header.end():]

    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"equiv: no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--template", required=True)
    parser.add_argument("--out", required=True, help="run folder; the inputs go to its in/")
    parser.add_argument("--top", default="acb")
    parser.add_argument("--remove-output", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE held during the proof")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hints", required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--wall", type=int, required=True)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    inputs = out / "in"
    inputs.mkdir(parents=True, exist_ok=True)

    # netlist copy
    text = Path(args.netlist).read_text()
    for port in args.remove_output:
        text = remove_output(text, args.top, port)
    (inputs / "net.v").write_text(text)

    # job file
    for path in args.liberty + [args.hints]:
        if not Path(path).exists():
            sys.exit(f"equiv: {path} is missing")
    constants = ""
    if args.constant:
        pairs = ", ".join(item.replace("=", ": ") for item in args.constant)
        constants = "constants: {" + pairs + "}"
    job = Path(args.template).read_text()
    fields = {
        "@LIBERTY@": quoted_list(str(Path(path).resolve()) for path in args.liberty),
        "@HINTS@": quoted_list([str(Path(args.hints).resolve())]),
        "@CONSTANTS@": constants,
        "@THREADS@": str(args.threads),
        "@WALL@": str(args.wall),
    }
    for key, value in fields.items():
        job = job.replace(key, value)
    if "@" in job:
        sys.exit("equiv: the job template has a field left unfilled")
    (out / "job.yaml").write_text(job)


if __name__ == "__main__":
    main()
