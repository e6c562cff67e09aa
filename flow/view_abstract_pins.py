#!/usr/bin/env python3
# ============================================================================
# view_abstract_pins.py
# Abstract obstructions clipped to the outline and opened at pins
# ============================================================================

# The written abstract covers the notch and almost every signal pin with
# obstructions on the pin's own layer, so the chip could neither place the
# mesh stop's router in the notch nor reach the pins. The obstructions are
# therefore cut back to the die polygon of the routed DEF, and each signal
# pin is opened, together with the strip between the pin and its edge and
# one pin width on either side.

import argparse
import re

# A pin that ends within this distance of an outline edge opens towards it
# (nm). The notch pins stop 100 nm short of their edge.
EDGE_REACH_NM = 500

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
vertical = [(x1, min(y1, y2), max(y1, y2)) for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]) if x1 == x2]
horizontal = [(y1, min(x1, x2), max(x1, x2)) for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]) if y1 == y2]
width = max(x for x, _ in points)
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


def opening(pin):
    """The pin with the strip to its nearest edge and a margin at its sides."""
    x1, y1, x2, y2 = pin
    margin = min(x2 - x1, y2 - y1)
    for x, low, high in vertical:
        if low <= y1 and y2 <= high:
            if 0 <= x1 - x <= EDGE_REACH_NM:
                return (x, y1 - margin, x2, y2 + margin)
            if 0 <= x - x2 <= EDGE_REACH_NM:
                return (x1, y1 - margin, x, y2 + margin)
    for y, low, high in horizontal:
        if low <= x1 and x2 <= high:
            if 0 <= y1 - y <= EDGE_REACH_NM:
                return (x1 - margin, y, x2 + margin, y2)
            if 0 <= y - y2 <= EDGE_REACH_NM:
                return (x1 - margin, y1, x2 + margin, y)
    return (x1 - margin, y1 - margin, x2 + margin, y2 + margin)


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
lines = open(options.lef).read().split("\n")
obstruction_start = next(number for number, line in enumerate(lines) if line.strip() == "OBS")
obstruction_end = next(number for number in range(obstruction_start + 1, len(lines))
                       if lines[number].strip() == "END")

cuts = {}
pin = None
layer = None
for line in lines[:obstruction_start]:
    words = line.split()
    if words[:1] == ["PIN"]:
        pin = words[1]
    elif words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
        pin = None
    elif words[:1] == ["LAYER"]:
        layer = words[1]
    elif words[:1] == ["RECT"] and pin is not None:
        shape = tuple(round(float(value) * 1000) for value in words[1:5])
        cuts.setdefault(layer, []).append(opening(shape))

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
    for cut in notch + cuts.get(layer, []):
        kept = [piece for shape in kept for piece in subtract(shape, cut)]
    if kept:
        written.append(f"    LAYER {layer} ;")
        written.extend(f"     RECT  {x1 / 1000:g} {y1 / 1000:g} {x2 / 1000:g} {y2 / 1000:g} ;"
                       for x1, y1, x2, y2 in kept)
written.append(lines[obstruction_end])

lines = lines[:obstruction_start] + written + lines[obstruction_end + 1:]
open(options.out, "w").write("\n".join(lines))
