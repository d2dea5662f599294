#!/usr/bin/env python3
"""Power at the workload split by kind of cell, from sign-off's power report by instance.

Usage: power_split.py INSTANCES_TSV [INSTANCES_TSV ...]

Each file is the instances.tsv of a sign-off power run (instance, cell, internal, switching,
leakage and total power in W). The groups follow the names that the flow gives its cells:

  banks          the bank macros (fakeregfile_128x64)
  clock tree     tree buffers, the buffer at the clk pin, csr_clk delay and bank clock buffers
  clock gates    the RTL's integrated clock gates (ICG*)
  flops          scan flops and the lockup latch
  hold cells     hold buffers and delay cells of the repairs and the launch-side pass (hold*)
  port buffers   the buffers at the input pins (port_buffer*, data_port_buffer*, input_buffer*)
  spare cells    spare*
  logic          everything else: synthesized gates and the repairs' other buffers

A switching figure is charged to the cell that drives the net. A line that can't be read, an
unknown column layout or a file without cells fails the run.
"""

import sys

GROUPS = ["banks", "clock tree", "clock gates", "flops", "hold cells", "port buffers", "spare cells", "logic"]
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def group(instance, cell):
    if cell.startswith("fakeregfile"):
        return "banks"
    if instance.startswith(("clkbuf", "clk_pin_buffer", "csr_clock_delay", "bank_clock_buffer")):
        return "clock tree"
    if instance.startswith("spare"):
        return "spare cells"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("SDF", "DFF", "DLL", "DHL")):
        return "flops"
    if instance.startswith("hold"):
        return "hold cells"
    if instance.startswith(("port_buffer", "data_port_buffer", "input_buffer")):
        return "port buffers"
    return "logic"


def split(path):
    sums = {name: [0, 0.0, 0.0, 0.0, 0.0] for name in GROUPS}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise SystemExit(f"power_split: {path}: unexpected columns {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise SystemExit(f"power_split: {path}:{number}: cannot read {line!r}")
            instance, cell = fields[0], fields[1]
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise SystemExit(f"power_split: {path}:{number}: cannot read {line!r}")
            if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            entry = sums[group(instance, cell)]
            entry[0] += 1
            for index, value in enumerate(values):
                entry[index + 1] += value
    if sum(entry[0] for entry in sums.values()) == 0:
        raise SystemExit(f"power_split: {path}: no cells")
    return sums


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    for path in sys.argv[1:]:
        sums = split(path)
        print(path)
        print(f"{'group':14s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total mW':>9s}")
        total = [0, 0.0, 0.0, 0.0, 0.0]
        for name in GROUPS:
            entry = sums[name]
            total = [a + b for a, b in zip(total, entry)]
            print(f"{name:14s} {entry[0]:7d} {entry[1] * 1e3:9.2f} {entry[2] * 1e3:9.2f} {entry[3] * 1e3:8.2f} {entry[4] * 1e3:9.2f}")
        print(f"{'all':14s} {total[0]:7d} {total[1] * 1e3:9.2f} {total[2] * 1e3:9.2f} {total[3] * 1e3:8.2f} {total[4] * 1e3:9.2f}")


if __name__ == "__main__":
    main()
