#!/usr/bin/env python3
"""Write the block's parasitics as those of the small top of flow/views_top.py.

The timer looks up a net's parasitics at the top's level of the net, so a block's SPEF read under
the instance's path leaves the nets of its ports bare: the wire behind an input pin then goes
missing from the top's driver, and the wire to an output port from the block's own. This script
moves every name of the block's SPEF under the instance u_acb, and joins each port's wire to the
top's net: an input port's node becomes the output pin of its BUFx4_ASAP7_75t_L, an output port
stays the top's port of the same name. Nothing else changes: values, nodes and coupling stay as
extracted.
"""

import argparse
import re
import sys

INSTANCE = "u_acb"
DRIVER = "BUFx4_ASAP7_75t_L"


def driver_pin(port):
    """Output pin of the top's driver on an input port, as flow/views_top.py names it."""
    match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    name = f"drv_{match.group(1)}_{match.group(2)}" if match else f"drv_{port}"
    return f"{name}:Y"


def top_net(port, direction):
    """Name of the top's net on a block pin: the driver's output net or the output port."""
    if direction == "O":
        return port
    match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    return f"{match.group(1)}_pin[{match.group(2)}]" if match else f"{port}_pin"


def convert(source, output):
    with open(source) as handle:
        lines = handle.read().split("\n")

    try:
        ports_at = lines.index("*PORTS")
        names_at = lines.index("*NAME_MAP")
    except ValueError as error:
        raise SystemExit(f"views-top-spef: {source}: no {str(error).split()[0]} section")
    ports = {}
    for line in lines[ports_at + 1:]:
        if not line.strip():
            continue
        if line.startswith("*D_NET") or line.startswith("*"):
            break
        fields = line.split()
        if len(fields) < 2 or fields[1] not in ("I", "O"):
            raise SystemExit(f"views-top-spef: {source}: port line '{line}' is not 'NAME I|O'")
        ports[fields[0]] = fields[1]
    if not ports:
        raise SystemExit(f"views-top-spef: {source}: no ports")
    inputs = {port: driver_pin(port) for port, direction in ports.items() if direction == "I"}

    written = []
    design = False
    for line in lines[:names_at]:
        if line.startswith("*DESIGN "):
            line = '*DESIGN "acb_views_top"'
            design = True
        written.append(line)
    if not design:
        raise SystemExit(f"views-top-spef: {source}: no *DESIGN line")
    divider = next((line.split()[1] for line in written if line.startswith("*DIVIDER")), None)
    if divider != "/":
        raise SystemExit(f"views-top-spef: {source}: hierarchy divider {divider}, expected /")

    written.append("*NAME_MAP")
    mapped = 0
    for line in lines[names_at + 1:ports_at]:
        if not line.strip():
            written.append(line)
            continue
        index, name = line.split(" ", 1)
        if name in ports:
            name = top_net(name, ports[name])
        else:
            name = f"{INSTANCE}/{name}"
        written.append(f"{index} {name}")
        mapped += 1

    written.append("*PORTS")
    for port, direction in ports.items():
        if direction == "O":
            written.append(f"{port} O")
    written.append("")

    position = ports_at + 1
    while position < len(lines) and not lines[position].startswith("*D_NET"):
        position += 1
    nets = joined = 0
    for line in lines[position:]:
        if line.startswith("*P "):
            fields = line.split()
            port = fields[1]
            if port not in ports:
                raise SystemExit(f"views-top-spef: {source}: connection to unknown port {port}")
            if port in inputs:
                line = f"*I {inputs[port]} O *D {DRIVER}"
            joined += 1
        elif line.startswith("*D_NET"):
            nets += 1
        elif line and line[0].isdigit():
            fields = line.split()
            changed = False
            for number, field in enumerate(fields[1:-1], 1):
                if field in inputs:
                    fields[number] = inputs[field]
                    changed = True
            if changed:
                line = " ".join(fields)
        written.append(line)

    with open(output, "w") as handle:
        handle.write("\n".join(written))
    print(f"views-top-spef: {output}: {nets} nets, {mapped} names under {INSTANCE}, "
          f"{joined} port wires joined to the top ({len(inputs)} input ports)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True, help="the block's parasitics")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    convert(args.spef, args.output)


if __name__ == "__main__":
    sys.exit(main())
