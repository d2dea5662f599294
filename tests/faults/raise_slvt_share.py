# Plants a deliberate fault for sign-off: logic cells of the hand-off netlist are swapped to SLVT until 30% are.

import re
import sys

# The hand-off folder may be given, for another grade's build.
HANDOFF_DIR = sys.argv[1] if len(sys.argv) > 1 else "build/handoff"
NETLIST = f"{HANDOFF_DIR}/acb.v"
TARGET_PERCENT = 30.0

text = open(NETLIST).read()
cell = re.compile(r"^(\s*)(\w+)_ASAP7_75t_(SL|L|R)(\s)", re.M)
physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")

logic = [match for match in cell.finditer(text) if not physical.match(match.group(2))]
slvt = sum(1 for match in logic if match.group(3) == "SL")
needed = int(TARGET_PERCENT / 100 * len(logic)) + 1 - slvt
if needed <= 0 or not logic:
    sys.exit(f"raise_slvt_share: {NETLIST} already has {slvt} of {len(logic)} cells at SLVT")

# the first LVT and RVT cells of the netlist
others = [match for match in logic if match.group(3) != "SL"]
swapped = {match.start() for match in others[:needed]}

text = cell.sub(lambda match: f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL{match.group(4)}"
                if match.start() in swapped else match.group(0), text)
open(NETLIST, "w").write(text)
print(f"raise_slvt_share: {len(swapped)} cells of {NETLIST} swapped to SLVT, "
      f"{100.0 * (slvt + len(swapped)) / len(logic):.1f}% of {len(logic)}")
