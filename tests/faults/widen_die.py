# Plants a deliberate fault for sign-off: the die of the floorplan DEF is made 3.24 um wider.

import re
import sys

PNR_DIR = sys.argv[1] if len(sys.argv) > 1 else "build/pnr"
LAYOUT = f"{PNR_DIR}/1_floorplan.def"
WIDEN_UM = 3.24

text = open(LAYOUT).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
die = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", re.M)
match = die.search(text)
if not match:
    sys.exit(f"widen_die: no rectangular DIEAREA in {LAYOUT}")
x1, y1, x2, y2 = (int(value) for value in match.groups())
wider = x2 + round(WIDEN_UM * units)
text = text[:match.start()] + f"DIEAREA ( {x1} {y1} ) ( {wider} {y2} ) ;" + text[match.end():]
open(LAYOUT, "w").write(text)
print(f"widen_die: die of {LAYOUT} widened by {WIDEN_UM:g} um")
