#!/usr/bin/env python3
# ============================================================================
# view_abstract_outline.py
# Abstract obstructions clipped to the die outline
# ============================================================================

# The written abstract covers the notch with an obstruction on every layer,
# so the chip could not place the mesh stop's router there or route to the
# notch pins through it. The obstructions are therefore cut back to the die
# polygon of the routed DEF. Obstructions over the pins themselves stay:
# the router reaches a covered pin at the die edge, and cutting them open
# left it spacing faults against the cut edges.

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--def", dest="routed_def", required=True)
parser.add_argument("--out", required=True)
options = parser.parse_args()

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
text = open(options.routed_def).read()
units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
values = [int(value) * 1000 // units for value in
          re.findall(r"-?\d+", re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
points = list(zip(values[0::2], values[1::2]))
if len(points) == 2:
    (x1, y1), (x2, y2) = points
    points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
origin_x = min(x for x, _ in points)
origin_y = min(y for _, y in points)
points = [(x - origin_x, y - origin_y) for x, y in points]
horizontal = [(y1, min(x1, x2), max(x1, x2)) for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]) if y1 == y2]
height = max(y for _, y in points)


def outside():
    """The bounding box less the die polygon, as rectangles in nm."""
    columns = sorted({x for x, _ in points})
    found = []
    for left, right in zip(columns, columns[1:]):
        middle = (left + right) / 2
        crossings = sorted(y for y, low, high in horizontal if low < middle < high)
        inside = list(zip(crossings[0::2], crossings[1::2]))
        bottom = 0
        for low, high in inside + [(height, height)]:
            if low > bottom:
                found.append((left, bottom, right, low))
            bottom = high
    return found


def subtract(shape, cut):
    """shape less cut, as up to four rectangles."""
    x1, y1, x2, y2 = shape
    cx1, cy1, cx2, cy2 = cut
    if cx1 >= x2 or cx2 <= x1 or cy1 >= y2 or cy2 <= y1:
        return [shape]
    pieces = []
    if x1 < cx1:
        pieces.append((x1, y1, cx1, y2))
    if cx2 < x2:
        pieces.append((cx2, y1, x2, y2))
    middle_x1, middle_x2 = max(x1, cx1), min(x2, cx2)
    if y1 < cy1:
        pieces.append((middle_x1, y1, middle_x2, cy1))
    if cy2 < y2:
        pieces.append((middle_x1, cy2, middle_x2, y2))
    return pieces


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
lines = open(options.lef).read().split("\n")

# A die that does not start at the origin, such as revision B's after its
# strip is cut off, is written in the layout's own coordinates. Pins and
# obstructions then move to the die's lower left corner, and FOREIGN keeps
# the GDS, which stays in the layout's coordinates, in its place.
if (origin_x, origin_y) != (0, 0):
    width = max(x for x, _ in points)
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["RECT"]:
            x1, y1, x2, y2 = (round(float(value) * 1000) for value in words[1:5])
            lines[number] = (line[:len(line) - len(line.lstrip())] +
                             f"RECT  {(x1 - origin_x) / 1000:g} {(y1 - origin_y) / 1000:g} "
                             f"{(x2 - origin_x) / 1000:g} {(y2 - origin_y) / 1000:g} ;")
        elif words[:1] == ["SIZE"]:
            lines[number] = f"  SIZE {width / 1000:g} BY {height / 1000:g} ;"
        elif words[:1] == ["FOREIGN"]:
            lines[number] = f"  FOREIGN {words[1]} {-origin_x / 1000:g} {-origin_y / 1000:g} ;"
obstruction_start = next(number for number, line in enumerate(lines) if line.strip() == "OBS")
obstruction_end = next(number for number in range(obstruction_start + 1, len(lines))
                       if lines[number].strip() == "END")

shapes = {}
order = []
for line in lines[obstruction_start + 1:obstruction_end]:
    words = line.split()
    if words[:1] == ["LAYER"]:
        layer = words[1]
        if layer not in shapes:
            shapes[layer] = []
            order.append(layer)
    elif words[:1] == ["RECT"]:
        shapes[layer].append(tuple(round(float(value) * 1000) for value in words[1:5]))

notch = outside()
written = ["  OBS"]
for layer in order:
    kept = shapes[layer]
    for cut in notch:
        kept = [piece for shape in kept for piece in subtract(shape, cut)]
    if kept:
        written.append(f"    LAYER {layer} ;")
        written.extend(f"     RECT  {x1 / 1000:g} {y1 / 1000:g} {x2 / 1000:g} {y2 / 1000:g} ;"
                       for x1, y1, x2, y2 in kept)
written.append(lines[obstruction_end])

lines = lines[:obstruction_start] + written + lines[obstruction_end + 1:]
open(options.out, "w").write("\n".join(lines))
