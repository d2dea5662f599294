# Plants a deliberate fault for sign-off: the first scripted datapath register is moved 3 um in the routed DEF.

import re
import sys

# The layout folder may be given, for another grade's build.
PNR_DIR = sys.argv[1] if len(sys.argv) > 1 else "build/pnr"
SITES = f"{PNR_DIR}/slices.sites"
LAYOUT = f"{PNR_DIR}/5_route.def"
SHIFT_UM = 3.0

name = next(line.split()[0] for line in open(SITES) if line.strip() and not line.startswith("#"))
text = open(LAYOUT).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))

# east along its row, so only x changes
component = re.compile(r"(^\s*- " + re.escape(name) + r" \S+ \+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \))", re.M)
text, count = component.subn(
    lambda match: match.group(1) + str(int(match.group(2)) + round(SHIFT_UM * units)) + match.group(3), text)
if count != 1:
    sys.exit(f"move_slice_register: {count} placed components named {name} in {LAYOUT}")

open(LAYOUT, "w").write(text)
print(f"move_slice_register: {name} moved {SHIFT_UM:g} um east in {LAYOUT}")
