# Plants a deliberate base-layer fault in a GDS: one logic cell of the top is moved one site east.
#   python3 tests/faults/move_one_cell_gds.py IN.gds OUT.gds [--top acb]

import argparse
import re
import sys

import klayout.db as db

SITE_UM = 0.054

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--top", default="acb")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.source)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"move_one_cell_gds: no cell {args.top} in {args.source}")

# Lowest, then leftmost, logic cell, so the choice does not depend on the order in the file
physical = re.compile(r"(FILLER|DECAP|TAPCELL|TIE)")
logic = re.compile(r".+_ASAP7_75t_(L|R|SL)")
candidates = [instance for instance in top.each_inst()
              if logic.fullmatch(instance.cell.name) and not physical.match(instance.cell.name)
              and not instance.is_regular_array()]
if not candidates:
    sys.exit(f"move_one_cell_gds: no logic cell placed in {args.top}")
chosen = min(candidates, key=lambda instance: (instance.trans.disp.y, instance.trans.disp.x, instance.cell.name))

name = chosen.cell.name
position = chosen.dtrans.disp
chosen.transform(db.DTrans(SITE_UM, 0))

options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(args.target, options)
print(f"move_one_cell_gds: {name} at ({position.x:.3f}, {position.y:.3f}) um "
      f"moved {SITE_UM} um east in {args.target}")
