# Plants a deliberate fault for sign-off: the notch of the floorplan and placed DEFs is moved 10.8 um south.

import re
import sys

# The layout folder may be given, for another grade's build.
PNR_DIR = sys.argv[1] if len(sys.argv) > 1 else "build/pnr"
LAYOUTS = [f"{PNR_DIR}/1_floorplan.def", f"{PNR_DIR}/2_3_place.def"]
SHIFT_UM = 10.8

for path in LAYOUTS:
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    shift = round(SHIFT_UM * units)
    start = text.find("\nBLOCKAGES ")
    end = text.find("\nEND BLOCKAGES", start)
    if start < 0 or end < 0:
        sys.exit(f"move_notch: no blockages in {path}")

    # every blockage of the notch, on each layer and for placement
    rect = re.compile(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
    section, count = rect.subn(
        lambda match: f"RECT ( {match.group(1)} {int(match.group(2)) - shift} ) "
                      f"( {match.group(3)} {int(match.group(4)) - shift} )", text[start:end])
    if not re.search(r"- PLACEMENT RECT", section):
        sys.exit(f"move_notch: no placement blockage in {path}")

    open(path, "w").write(text[:start] + section + text[end:])
    print(f"move_notch: {count} blockages moved {SHIFT_UM:g} um south in {path}")
