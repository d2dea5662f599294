"""Own check: every output port has a driver of its own.

Reads a layout's DEF and fails when an output pin's net joins any cell pin besides its one driver,
or joins another port. A load inside the block on an output's net takes its slew from the load
outside, so paths from other ports would time differently from the block's timing views.
"""

import argparse
import re
import sys

from defread import Def


def output_ports(path):
    """Names of the DEF's pins with DIRECTION OUTPUT."""
    text = open(path).read()
    start = text.find("\nPINS ")
    end = text.find("\nEND PINS", start)
    if start < 0 or end < 0:
        sys.exit(f"FAIL  outputs: no PINS section in {path}")
    names = []
    for statement in text[start:end].split(";"):
        words = statement.split()
        if "DIRECTION" in words and words[0] == "-":
            if words[words.index("DIRECTION") + 1] == "OUTPUT":
                names.append(words[1].replace("\\", ""))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    args = parser.parse_args()

    outputs = output_ports(args.def_path)
    if not outputs:
        sys.exit(f"FAIL  outputs: no output pin read from {args.def_path}")
    layout = Def(args.def_path)
    shared = []
    for name in outputs:
        if name not in layout.pins:
            sys.exit(f"FAIL  outputs: pin {name} has no entry in the DEF reader's table")
        net = layout.pins[name]["net"]
        if net not in layout.nets:
            sys.exit(f"FAIL  outputs: net {net} of pin {name} is not in the NETS section")
        members = layout.nets[net]
        cells = [f"{inst}/{pin}" for inst, pin in members if inst != "PIN"]
        ports = [pin for inst, pin in members if inst == "PIN"]
        if len(cells) != 1 or ports != [name]:
            shared.append((name, net, cells, ports))
    for name, net, cells, ports in shared:
        others = [port for port in ports if port != name]
        print(f"FAIL  outputs: {name} (net {net}) shares its driver with {len(cells) - 1} "
              f"cell pins inside ({', '.join(cells)})" + (f" and ports {', '.join(others)}" if others else ""))
    if shared:
        print(f"OUTPUTS FAIL: {len(shared)} of {len(outputs)} outputs share their driver in {args.def_path}")
        return 1
    print(f"OUTPUTS PASS: each of the {len(outputs)} outputs has a driver of its own in {args.def_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
