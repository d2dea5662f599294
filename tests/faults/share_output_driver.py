# Plants a deliberate fault for sign-off: the first output pin's net in the final DEF gains a load
# inside the block, the input of the cell that the next net of the DEF drives into.

import re
import sys

# The layout folder may be given, for another release's build.
PNR_DIR = sys.argv[1] if len(sys.argv) > 1 else "build/pnr"
LAYOUT = f"{PNR_DIR}/6_final.def"

text = open(LAYOUT).read()
pins = text[text.index("\nPINS "):text.index("\nEND PINS")]
output = re.search(r"-\s+\S+\s+\+\s+NET\s+(\S+)\s+\+\s+DIRECTION\s+OUTPUT", pins)
if output is None:
    sys.exit(f"share_output_driver: no output pin in {LAYOUT}")
net = output.group(1)

nets_start = text.index("\nNETS ")
statement = re.compile(r"(^\s*- " + re.escape(net) + r"\s)", re.M)
found = list(statement.finditer(text, nets_start))
if len(found) != 1:
    sys.exit(f"share_output_driver: {len(found)} nets named {net} in {LAYOUT}")
# a cell input of some other net, from the statements after this net's
end = text.index(";", found[0].end())
load = re.search(r"\(\s*(\S+)\s+(A|A1|A2|B|D)\s*\)", text[end:])
if load is None:
    sys.exit(f"share_output_driver: no cell input after net {net} in {LAYOUT}")
at = found[0].end()
text = text[:at] + f"( {load.group(1)} {load.group(2)} ) " + text[at:]

open(LAYOUT, "w").write(text)
print(f"share_output_driver: net {net} of an output pin now also reaches {load.group(1)}/{load.group(2)} in {LAYOUT}")
