#!/usr/bin/env python3
# ============================================================================
# spoil_views.py
# Copies of the views with one known fault each
# ============================================================================

import argparse
import os
import re
import shutil

# The moved pin slides 0.144 um along its edge and the changed arc is 20 ps
# later, both far outside what the check allows.
PIN_SHIFT_UM = 0.144
ARC_SHIFT_PS = 20.0

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--liberty-out", required=True)
options = parser.parse_args()

# ----------------------------------------------------------------------------
# LEF with the first signal pin moved
# ----------------------------------------------------------------------------
lines = open(options.lef).read().split("\n")
width = None
pin = None
moved = None
for number, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["SIZE"] and width is None:
        width = float(words[1])
    elif words[:1] == ["PIN"]:
        pin = words[1]
    elif words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
        pin = None
    elif words[:1] == ["RECT"] and pin is not None:
        x1, y1, x2, y2 = (float(value) for value in words[1:5])
        # The pin slides along its own edge.
        if x1 == 0 or x2 == width:
            y1, y2 = y1 + PIN_SHIFT_UM, y2 + PIN_SHIFT_UM
        else:
            x1, x2 = x1 + PIN_SHIFT_UM, x2 + PIN_SHIFT_UM
        lines[number] = re.sub(r"RECT.*;", f"RECT  {x1:g} {y1:g} {x2:g} {y2:g} ;", line)
        moved = pin
        break
open(os.path.join(options.out, os.path.basename(options.lef)), "w").write("\n".join(lines))
print(f"moved pin {moved} by {PIN_SHIFT_UM} um")

# ----------------------------------------------------------------------------
# Liberty with one setup arc later, in the first corner's model
# ----------------------------------------------------------------------------
first = options.liberty[0]
for path in options.liberty[1:]:
    shutil.copy(path, options.liberty_out)

text = open(first).read()
timing = re.search(r"timing_type : setup_rising;\s*rise_constraint\([^)]*\) \{\s*values\(", text)
start = timing.end()
end = text.index(");", start)


def later(match):
    return f"{float(match.group(0)) + ARC_SHIFT_PS:g}"


pin = re.findall(r'pin\("([^"]+)"\)', text[:start])[-1]
text = text[:start] + re.sub(r"-?\d+(\.\d+)?(e-?\d+)?", later, text[start:end]) + text[end:]
open(os.path.join(options.liberty_out, os.path.basename(first)), "w").write(text)
print(f"setup arc of {pin} in {os.path.basename(first)} later by {ARC_SHIFT_PS:g} ps")
