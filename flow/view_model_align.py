#!/usr/bin/env python3
# ============================================================================
# view_model_align.py
# Model arcs moved onto the block's own port timing
# ============================================================================

# The written model can miss the worst path of a port whose cone is wide:
# at SS it gave the setup of mesh_out_ready[1:0] 13 ps less than the routed
# block has. Every arc that differs from the block's own timing by more
# than the view check allows is therefore moved by the difference, as
# measured at ideal slews and the specification's load, over its whole
# table. The others stay as written.

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import check_views  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--liberty", required=True)
parser.add_argument("--port-timing", required=True)
parser.add_argument("--load-ff", type=float, required=True)
parser.add_argument("--out", required=True)
options = parser.parse_args()

_, arcs = check_views.liberty_arcs(options.liberty, options.load_ff)
block, _ = check_views.port_timing(options.port_timing)
shifts = {key: block[key] - arcs[key] for key in arcs
          if key in block and key[2] != "min_period" and not check_views.within(arcs[key], block[key])}

# ----------------------------------------------------------------------------
# Tables of the moved arcs
# ----------------------------------------------------------------------------
TABLE_OF_CHECK = {"setup": "{edge}_constraint", "hold": "{edge}_constraint",
                  "output_max": "cell_{edge}", "output_min": "cell_{edge}"}

lines = open(options.liberty).read().split("\n")
pin = None
timing = None
shift = None
for number, line in enumerate(lines):
    words = line.strip()
    found = re.match(r'pin\("([^"]+)"\)', words)
    if found:
        pin = found.group(1)
        continue
    if words.startswith("timing()"):
        timing = {"sdf_cond": False}
        continue
    if timing is None:
        continue
    found = re.match(r'related_pin : "([^"]+)"', words)
    if found:
        timing["clock"] = found.group(1)
    elif words.startswith("timing_type"):
        timing["type"] = words.split(":")[1].strip(" ;")
    elif words.startswith("sdf_cond"):
        timing["sdf_cond"] = True
    found = re.match(r"(rise|fall)_constraint\(|cell_(rise|fall)\(", words)
    if found:
        edge = found.group(1) or found.group(2)
        timing_type = timing.get("type", "")
        if timing_type in check_views.CHECK_OF_TYPE:
            check = check_views.CHECK_OF_TYPE[timing_type]
        elif timing_type in ("rising_edge", "falling_edge"):
            check = "output_min" if timing["sdf_cond"] else "output_max"
        else:
            check = None
        shift = shifts.get((pin, timing.get("clock"), check, edge))
        continue
    if shift is not None and ("values(" in words or words.startswith('"')):
        lines[number] = re.sub(r"-?\d+(\.\d+)?(e-?\d+)?", lambda value: f"{float(value.group(0)) + shift:.2f}",
                               line)
        if words.endswith(");"):
            shift = None

open(options.out, "w").write("\n".join(lines))
for key, value in sorted(shifts.items()):
    print(f"moved {key[0]} {key[2]} {key[3]} against {key[1]} by {value:+.2f} ps")
print(f"{len(shifts)} of {len(arcs)} arcs moved")
