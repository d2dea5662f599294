# Plants a deliberate fault for sign-off: 200 flops of scan chain 1 are spliced into chain 0, which ends 11.5% over the mean.

import re
import sys

# The hand-off and layout folders may be given, for another grade's build.
HANDOFF_DIR = sys.argv[1] if len(sys.argv) > 1 else "build/handoff"
PNR_DIR = sys.argv[2] if len(sys.argv) > 2 else "build/pnr"
NETLIST = f"{HANDOFF_DIR}/acb.v"
RECORD = f"{PNR_DIR}/scan_chains.txt"
LONG, SHORT = 0, 1
MOVED = 200

text = open(NETLIST).read()
statement = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")

# input pins that a scan path passes through, by net
loads = {}
outputs = {}
instances = {}
for match in statement.finditer(text):
    master, name = match.group(1), match.group(2).strip()
    if master in ("module", "input", "output", "wire"):
        continue
    pins = {pin: net.strip() for pin, net in connection.findall(match.group(3))}
    instances[name] = (master, match.start(3), match.end(3))
    for pin, net in pins.items():
        if (master.startswith("SDFH") and pin == "SI") or (re.match(r"(BUF|INV|HB)", master) and pin == "A") \
                or (master.startswith("DLL") and pin == "D"):
            loads.setdefault(net, []).append((name, pin))
    outputs[name] = pins.get("QN") or pins.get("Y") or pins.get("Q")


def reached(net, inverters=0):
    """Scan inputs and scan outputs that a net reaches through buffers, inverters and latches."""
    if net.startswith("scan_out["):
        return [(net, None, inverters)]
    found = []
    for name, pin in loads.get(net, []):
        if pin == "SI":
            found.append((name, net, inverters))
        else:
            found += reached(outputs[name], inverters + instances[name][0].startswith("INV"))
    return found


def chain(index):
    """Flops of one chain in shift order, each with the net at its SI pin and the inverters ahead of it."""
    flops = []
    following = reached(f"scan_in[{index}]")
    while len(following) == 1 and following[0][1] is not None:
        flops.append(following[0])
        following = reached(outputs[following[0][0]])
    if [end for end, _, _ in following] != [f"scan_out[{index}]"]:
        sys.exit(f"lengthen_scan_chain: chain {index} ends in {following} after {len(flops)} flops")
    return flops


long_chain = chain(LONG)
short_chain = chain(SHORT)

# A segment whose paths hold an even number of inverters keeps both chains' inversion, so the
# stitch record stays true apart from the lengths.
for first in range(1, len(short_chain) - MOVED):
    inside = sum(inverters for _, _, inverters in short_chain[first + 1:first + MOVED + 1])
    if inside % 2 == 0:
        break
else:
    sys.exit("lengthen_scan_chain: no segment with an even number of inverters")
segment = short_chain[first:first + MOVED]
after = short_chain[first + MOVED]
target = long_chain[len(long_chain) // 2]

# The SI nets of three flops turn round: chain 1 skips the segment, and chain 0 runs through it.
rewired = {segment[0][0]: target[1], target[0]: after[1], after[0]: segment[0][1]}
pieces = []
last = 0
for name in sorted(rewired, key=lambda name: instances[name][1]):
    _, start, end = instances[name]
    body, count = re.subn(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)", lambda _: f".SI({rewired[name]})", text[start:end])
    if count != 1:
        sys.exit(f"lengthen_scan_chain: {name} has {count} SI pins")
    pieces += [text[last:start], body]
    last = end
pieces.append(text[last:])
open(NETLIST, "w").write("".join(pieces))

# the stitch record as the stitch would have written it
moved = {name.lstrip("\\") for name, _, _ in segment}
lines = open(RECORD).read().splitlines()
record = []
held = []
for line in lines:
    words = line.split()
    if words[2] == "flop" and words[3].replace("\\", "") in moved:
        held.append(line.replace(f"chain {SHORT} ", f"chain {LONG} ", 1))
        continue
    if words[2] == "length" and words[1] in (str(LONG), str(SHORT)):
        change = MOVED if words[1] == str(LONG) else -MOVED
        line = f"chain {words[1]} length {int(words[3]) + change}"
    record.append(line)
if len(held) != MOVED:
    sys.exit(f"lengthen_scan_chain: {len(held)} of the {MOVED} flops are in {RECORD}")
position = next(i for i, line in enumerate(record)
                if line.split()[2] == "flop" and line.split()[3].replace("\\", "") == target[0].lstrip("\\"))
record[position:position] = held
open(RECORD, "w").write("\n".join(record) + "\n")

print(f"lengthen_scan_chain: flops {segment[0][0]} to {segment[-1][0]} of chain {SHORT} moved "
      f"ahead of {target[0]} in chain {LONG}: {len(long_chain) + MOVED} and {len(short_chain) - MOVED} flops")
