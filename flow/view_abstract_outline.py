#!/usr/bin/env python3
# ============================================================================
# view_abstract_outline.py
# Abstract clipped to the outline, with reachable pins
# ============================================================================

# The written abstract covers the notch with an obstruction on every layer,
# so the chip could not place the mesh stop's router there or route to the
# notch pins through it. The obstructions are therefore cut back to the die
# polygon of the routed DEF.
#
# It also draws each pin's own wire on the pin layer as an obstruction over
# the pin, so the router finds no access point. That wire, every shape of
# the pin's net that touches the pin on its layer, becomes part of the port.
# The kit's technology sets USEMINSPACING OBS OFF, so the router keeps a
# merged obstruction at the wide-metal spacing, and cutting the merged
# shapes back that far would uncover wires of other nets. Around each port,
# and along the strip from a notch pin to its edge, the obstruction is
# therefore the real metal of the other nets instead.

import argparse
import re
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--def", dest="routed_def", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--macro-lef", nargs="*", default=[])
parser.add_argument("--out", required=True)
options = parser.parse_args()


def text_um(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


def rect_line(indent, shape):
    return indent + "RECT  " + " ".join(text_um(value) for value in shape) + " ;"


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def grow(shape, margin):
    return (shape[0] - margin, shape[1] - margin, shape[2] + margin, shape[3] + margin)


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


def merge(shapes):
    """Rectangles that lie inside another or continue it in line become one."""
    shapes = sorted(set(shapes))
    joined = True
    while joined:
        joined = None
        for first in range(len(shapes)):
            for second in range(first + 1, len(shapes)):
                a, b = shapes[first], shapes[second]
                if a[0] <= b[0] and b[2] <= a[2] and a[1] <= b[1] and b[3] <= a[3]:
                    joined = a
                elif b[0] <= a[0] and a[2] <= b[2] and b[1] <= a[1] and a[3] <= b[3]:
                    joined = b
                elif (a[0], a[2]) == (b[0], b[2]) and a[1] <= b[3] and b[1] <= a[3]:
                    joined = (a[0], min(a[1], b[1]), a[2], max(a[3], b[3]))
                elif (a[1], a[3]) == (b[1], b[3]) and a[0] <= b[2] and b[0] <= a[2]:
                    joined = (min(a[0], b[0]), a[1], max(a[2], b[2]), a[3])
                if joined:
                    shapes = [shape for index, shape in enumerate(shapes) if index not in (first, second)] + [joined]
                    break
            if joined:
                break
    return sorted(shapes)


class Index:
    """Rectangles binned on a coarse grid, for overlap queries."""
    BIN = 2000

    def __init__(self):
        self.bins = defaultdict(list)

    def bins_of(self, shape):
        for column in range(shape[0] // self.BIN, shape[2] // self.BIN + 1):
            for row in range(shape[1] // self.BIN, shape[3] // self.BIN + 1):
                yield column, row

    def add(self, shape, item):
        for key in self.bins_of(shape):
            self.bins[key].append((shape, item))

    def hits(self, shape):
        found = set()
        for key in self.bins_of(shape):
            for other, item in self.bins.get(key, ()):
                if overlaps(shape, other):
                    found.add(item)
        return found


# ----------------------------------------------------------------------------
# Technology: wire widths, spacings and via shapes
# ----------------------------------------------------------------------------
widths, pitches, spacings, wide_spacings, vias = {}, {}, {}, {}, {}
routing = []
block = None
in_table = False
for line in open(options.tech_lef):
    words = line.split("#")[0].replace(";", " ; ").split()
    if not words:
        continue
    if words[0] == "LAYER" and block is None and len(words) == 2:
        block = ("layer", words[1])
    elif words[0] == "VIA" and block is None:
        block = ("via", words[1])
        vias[words[1]] = []
    elif words[0] == "END" and block is not None and words[1:2] == [block[1]]:
        block = None
        in_table = False
    elif block and block[0] == "layer":
        name = block[1]
        if words[:2] == ["TYPE", "ROUTING"]:
            routing.append(name)
        elif words[0] == "WIDTH" and not in_table and name not in widths:
            widths[name] = round(float(words[1]) * 1000)
        elif words[0] == "PITCH":
            pitches[name] = round(float(words[1]) * 1000)
        elif words[0] == "SPACING" and not in_table:
            spacings.setdefault(name, round(float(words[1]) * 1000))
            wide_spacings[name] = max(wide_spacings.get(name, 0), round(float(words[1]) * 1000))
        elif words[0] == "SPACINGTABLE":
            in_table = True
        elif in_table and words[0] == "WIDTH":
            spacing = max(round(float(value) * 1000) for value in words[2:] if value != ";")
            wide_spacings[name] = max(wide_spacings.get(name, 0), spacing)
        elif in_table and words[0] not in ("PARALLELRUNLENGTH",) and not re.match(r"[-\d.]", words[0]):
            in_table = False
    elif block and block[0] == "via" and words[0] == "LAYER":
        via_layer = words[1]
    elif block and block[0] == "via" and words[0] == "RECT":
        vias[block[1]].append((via_layer, tuple(round(float(value) * 1000) for value in words[1:5])))

# Macros by size and the layers they use
macros = {}
for path in options.macro_lef:
    for found in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", open(path).read(), re.S | re.M):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", found.group(2))
        macros[found.group(1)] = (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000),
                                  set(re.findall(r"LAYER\s+(\S+)\s*;", found.group(2))))

# ----------------------------------------------------------------------------
# Routed design: outline, pins and nets
# ----------------------------------------------------------------------------
text = open(options.routed_def).read()
units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))


def nm(value):
    return int(value) * 1000 // units


def section(name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    return found.group(1) if found else ""


values = [nm(value) for value in re.findall(r"-?\d+", re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
points = list(zip(values[0::2], values[1::2]))
if len(points) == 2:
    (x1, y1), (x2, y2) = points
    points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
origin_x = min(x for x, _ in points)
origin_y = min(y for _, y in points)
points = [(x - origin_x, y - origin_y) for x, y in points]
edges = list(zip(points, points[1:] + points[:1]))
horizontal = [(y1, min(x1, x2), max(x1, x2)) for (x1, y1), (x2, y2) in edges if y1 == y2]
vertical = [(x1, min(y1, y2), max(y1, y2)) for (x1, y1), (x2, y2) in edges if x1 == x2]
die_height = max(y for _, y in points)


def outside():
    """The bounding box less the die polygon, as rectangles in nm."""
    columns = sorted({x for x, _ in points})
    found = []
    for left, right in zip(columns, columns[1:]):
        middle = (left + right) / 2
        crossings = sorted(y for y, low, high in horizontal if low < middle < high)
        inside = list(zip(crossings[0::2], crossings[1::2]))
        bottom = 0
        for low, high in inside + [(die_height, die_height)]:
            if low > bottom:
                found.append((left, bottom, right, low))
            bottom = high
    return found


def reach(shape):
    """The strip from a pin to the outline edge it faces, or None where it touches one."""
    x1, y1, x2, y2 = shape
    best = None
    for x, low, high in vertical:
        if low <= y1 and y2 <= high:
            gap, strip = (x1 - x, (x, y1, x1, y2)) if x <= x1 else (x - x2, (x2, y1, x, y2))
            if gap >= 0 and (best is None or gap < best[0]):
                best = (gap, strip)
    for y, low, high in horizontal:
        if low <= x1 and x2 <= high:
            gap, strip = (y1 - y, (x1, y, x2, y1)) if y <= y1 else (y - y2, (x1, y2, x2, y))
            if gap >= 0 and (best is None or gap < best[0]):
                best = (gap, strip)
    return None if best is None or best[0] == 0 else best[1]


# Vias of the DEF itself, drawn or made by rule
for entry in section("VIAS").split(";"):
    words = entry.replace("(", " ").replace(")", " ").split()
    if len(words) < 2 or words[0] != "-":
        continue
    shapes = []
    if "VIARULE" in words:
        setting = {key: words[words.index(key) + 1:words.index(key) + 5]
                   for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL") if key in words}
        cut_x, cut_y = (nm(value) for value in setting["CUTSIZE"][:2])
        space_x, space_y = (nm(value) for value in setting["CUTSPACING"][:2])
        rows, columns = (int(value) for value in setting.get("ROWCOL", ["1", "1"])[:2])
        half_x = (columns * cut_x + (columns - 1) * space_x) // 2
        half_y = (rows * cut_y + (rows - 1) * space_y) // 2
        bottom_x, bottom_y, top_x, top_y = (nm(value) for value in setting["ENCLOSURE"])
        bottom, _, top = setting["LAYERS"][:3]
        shapes.append((bottom, (-half_x - bottom_x, -half_y - bottom_y, half_x + bottom_x, half_y + bottom_y)))
        shapes.append((top, (-half_x - top_x, -half_y - top_y, half_x + top_x, half_y + top_y)))
    else:
        for position, word in enumerate(words):
            if word == "RECT":
                shapes.append((words[position + 1], tuple(nm(value) for value in words[position + 2:position + 6])))
    vias[words[1]] = shapes

rule_widths = {}
for entry in section("NONDEFAULTRULES").split(";"):
    words = entry.split()
    if len(words) > 1 and words[0] == "-":
        rule_widths[words[1]] = {words[position + 1]: nm(words[position + 3])
                                 for position, word in enumerate(words)
                                 if word == "LAYER" and words[position + 2] == "WIDTH"}

# Signal pins, in the die's own coordinates, and their nets
pins = {}
pin_of_net = {}
for entry in section("PINS").split(";"):
    words = entry.replace("(", " ").replace(")", " ").split()
    if len(words) < 2 or words[0] != "-" or "POWER" in words or "GROUND" in words:
        continue
    name = words[1].replace("\\", "")
    layer = box = None
    for position, word in enumerate(words):
        if word == "LAYER":
            layer = words[position + 1]
            box = [int(value) for value in words[position + 2:position + 6]]
        elif word in ("PLACED", "FIXED", "COVER") and box:
            if words[position + 3] != "N":
                raise SystemExit(f"pin {name} is placed {words[position + 3]}; only N is handled")
            x, y = int(words[position + 1]), int(words[position + 2])
            pins[name] = (layer, (nm(box[0] + x) - origin_x, nm(box[1] + y) - origin_y,
                                  nm(box[2] + x) - origin_x, nm(box[3] + y) - origin_y))
    pin_of_net[words[words.index("NET") + 1].replace("\\", "")] = name
pin_layers = {layer for layer, _ in pins.values()}


def routed_shapes(entry, special, rule):
    """The metal of one net's routing on the pin layers, as (layer, rectangle).

    A regular wire runs half its width past its end points and a special one
    stops at them, as the power rails end flush with the rows."""
    words = entry.replace("(", " ( ").replace(")", " ) ").split()
    shapes = []
    position = 0
    while position < len(words):
        if words[position] not in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW") or position + 1 == len(words):
            position += 1
            continue
        position += 3 if words[position] == "SHIELD" else 2
        layer = words[position - 1]
        width = widths.get(layer, 0)
        if special and words[position].isdigit():
            width = nm(words[position])
            position += 1
        elif rule and words[position] != "TAPER":
            width = rule.get(layer, width)
        last = None
        virtual = False
        while position < len(words) and words[position] not in ("NEW", ";"):
            word = words[position]
            if word == "+":
                if words[position + 1] not in ("SHAPE", "STYLE", "MASK"):
                    break
                position += 3
            elif word == "(":
                end = words.index(")", position)
                x, y = words[position + 1:position + 3]
                point = (last[0] if x == "*" else nm(x) - origin_x, last[1] if y == "*" else nm(y) - origin_y)
                extension = nm(words[position + 3]) if end - position == 4 else (0 if special else width // 2)
                if last is not None and not virtual:
                    shapes.append((layer, (min(last[0], point[0]) - extension, min(last[1], point[1]) - extension,
                                           max(last[0], point[0]) + extension, max(last[1], point[1]) + extension)))
                last, virtual = point, False
                position = end + 1
            elif word == "RECT":
                dx1, dy1, dx2, dy2 = (nm(value) for value in words[position + 2:position + 6])
                shapes.append((layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)))
                position += 7
            elif word == "VIRTUAL":
                virtual = True
                position += 1
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                position += 2
            elif word == "TAPER":
                width = widths.get(layer, 0)
                position += 1
            else:
                for via_layer, box in vias.get(word, ()):
                    shapes.append((via_layer, (last[0] + box[0], last[1] + box[1],
                                               last[0] + box[2], last[1] + box[3])))
                position += 1
    return [(layer, shape) for layer, shape in shapes if layer in pin_layers]


def net_entries(pin_nets_only):
    """(name, pin, shapes) of the nets, signal nets first."""
    for kind, special in (("NETS", False), ("SPECIALNETS", True)):
        if special and pin_nets_only:
            break
        for entry in section(kind).split(";\n"):
            words = entry.split(None, 2)
            if len(words) < 2 or words[0] != "-":
                continue
            name = words[1].replace("\\", "")
            if pin_nets_only and name not in pin_of_net:
                continue
            rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", entry)
            yield name, None if special else pin_of_net.get(name), \
                routed_shapes(entry, special, rule_widths.get(rule.group(1)) if rule else None)


# ----------------------------------------------------------------------------
# Ports, and the real metal of other nets around them
# ----------------------------------------------------------------------------
own = {}
for name, pin, shapes in net_entries(True):
    if pin is not None:
        own[pin] = shapes

ports = {}
for name, (layer, shape) in pins.items():
    found = [shape]
    waiting = [other for other_layer, other in own.get(name, []) if other_layer == layer]
    grown = True
    while grown:
        grown = False
        for other in list(waiting):
            if any(touches(other, reached) for reached in found):
                found.append(other)
                waiting.remove(other)
                grown = True
    ports[name] = merge(found)

# The clearance holds the wide-metal spacing of the layer and one pitch
# more, so that the router meets no merged obstruction at a port or strip.
clearance = {layer: wide_spacings[layer] + pitches[layer] for layer in pin_layers}
strips = {name: reach(shape) for name, (layer, shape) in pins.items()}
strips = {name: strip for name, strip in strips.items() if strip}
zones = defaultdict(list)
for name, (layer, shape) in pins.items():
    for part in ports[name] + ([strips[name]] if name in strips else []):
        zones[layer].append(grow(part, clearance[layer]))
zone_index = {layer: Index() for layer in pin_layers}
for layer, shapes in zones.items():
    for number, zone in enumerate(shapes):
        zone_index[layer].add(zone, number)
strip_index = {layer: Index() for layer in pin_layers}
for name, strip in strips.items():
    layer = pins[name][0]
    strip_index[layer].add(grow(strip, spacings[layer]), name)

real = defaultdict(set)
crowded = {}
for name, pin, shapes in net_entries(False):
    for layer, shape in shapes:
        if not zone_index[layer].hits(shape):
            continue
        if pin is not None and layer == pins[pin][0] and any(touches(shape, part) for part in ports[pin]):
            continue
        real[layer].add(shape)
        for other in strip_index[layer].hits(shape):
            crowded.setdefault(other, name)

# A macro near a port is kept whole on the layers it uses
for entry in section("COMPONENTS").split(";"):
    words = entry.replace("(", " ").replace(")", " ").split()
    if len(words) < 3 or words[2] not in macros:
        continue
    macro_x, macro_y, layers = macros[words[2]]
    for position, word in enumerate(words):
        if word in ("PLACED", "FIXED"):
            x, y = nm(words[position + 1]) - origin_x, nm(words[position + 2]) - origin_y
            if words[position + 3] in ("E", "W", "FE", "FW"):
                macro_x, macro_y = macro_y, macro_x
            for layer in layers & pin_layers:
                if zone_index[layer].hits((x, y, x + macro_x, y + macro_y)):
                    real[layer].add((x, y, x + macro_x, y + macro_y))

# Other pins near a strip are ports, not obstructions
for name, strip in strips.items():
    layer = pins[name][0]
    for other, (other_layer, shape) in pins.items():
        if other != name and other_layer == layer and overlaps(shape, grow(strip, spacings[layer])):
            crowded.setdefault(name, other)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
lines = open(options.lef).read().split("\n")

# A die that does not start at the origin, such as revision B's after its
# strip is cut off, is written in the layout's own coordinates. Pins and
# obstructions then move to the die's lower left corner, and FOREIGN keeps
# the GDS, which stays in the layout's coordinates, in its place.
if (origin_x, origin_y) != (0, 0):
    die_width = max(x for x, _ in points)
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["RECT"]:
            x1, y1, x2, y2 = (round(float(value) * 1000) for value in words[1:5])
            lines[number] = rect_line(line[:len(line) - len(line.lstrip())],
                                      (x1 - origin_x, y1 - origin_y, x2 - origin_x, y2 - origin_y))
        elif words[:1] == ["SIZE"]:
            lines[number] = f"  SIZE {text_um(die_width)} BY {text_um(die_height)} ;"
        elif words[:1] == ["FOREIGN"]:
            lines[number] = f"  FOREIGN {words[1]} {text_um(-origin_x)} {text_um(-origin_y)} ;"

# Own wires join each signal pin's port, after the pin's own shape
written = []
pin = layer = None
extended = set()
for line in lines:
    words = line.split()
    if words[:1] == ["PIN"]:
        pin = words[1] if words[1] in ports else None
    elif words[:1] == ["LAYER"]:
        layer = words[1]
    elif words[:1] == ["END"] and pin is not None and layer == pins[pin][0]:
        indent = written[-1][:len(written[-1]) - len(written[-1].lstrip())]
        added = [part for part in ports[pin] if part != pins[pin][1]]
        written.extend(rect_line(indent, part) for part in added)
        if added:
            extended.add(pin)
        layer = None
    written.append(line)
lines = written
missing = [name for name in ports if ports[name] != [pins[name][1]] and name not in extended]
if missing:
    raise SystemExit(f"{len(missing)} pins of the DEF have no port in the abstract, first {missing[0]}")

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
final = {}
for layer in order:
    kept = shapes[layer]
    for cut in notch:
        kept = [piece for shape in kept for piece in subtract(shape, cut)]
    if layer in pin_layers:
        opened = []
        for shape in kept:
            pieces = [shape]
            for number in zone_index[layer].hits(shape):
                pieces = [piece for part in pieces for piece in subtract(part, zones[layer][number])]
            opened.extend(pieces)
        kept = opened + sorted(real[layer])
    final[layer] = kept


def enclosed(layer, below, above):
    """Free space on a layer, away from its ports, with obstructions right below and above it."""
    indexes = {}
    for name, found in (("layer", final[layer]), ("below", final[below]), ("above", final[above]),
                        ("zone", zones[layer]), ("notch", notch)):
        indexes[name] = Index()
        for shape in found:
            indexes[name].add(shape, shape)
    width = max(x for x, _ in points)
    tile = 10000
    found = []
    for left in range(0, width, tile):
        for bottom in range(0, die_height, tile):
            window = (left, bottom, min(left + tile, width), min(bottom + tile, die_height))
            near = {name: [tuple(max(a, b) if number < 2 else min(a, b) for number, (a, b) in
                                 enumerate(zip(shape, window)))
                           for shape in index.hits(window)]
                    for name, index in indexes.items()}
            if not near["below"] or not near["above"]:
                continue
            columns = sorted({window[0], window[2]} | {shape[0] for group in near.values() for shape in group}
                             | {shape[2] for group in near.values() for shape in group})
            rows = sorted({window[1], window[3]} | {shape[1] for group in near.values() for shape in group}
                          | {shape[3] for group in near.values() for shape in group})
            column_of = {x: number for number, x in enumerate(columns)}
            row_of = {y: number for number, y in enumerate(rows)}

            def cover(group):
                grid = [0] * (len(rows) - 1)
                for x1, y1, x2, y2 in group:
                    bits = ((1 << (column_of[x2] - column_of[x1])) - 1) << column_of[x1]
                    for row in range(row_of[y1], row_of[y2]):
                        grid[row] |= bits
                return grid

            grids = {name: cover(group) for name, group in near.items()}
            runs = {}
            for row in range(len(rows) - 1):
                free = grids["below"][row] & grids["above"][row] & ~(
                    grids["layer"][row] | grids["zone"][row] | grids["notch"][row])
                while free > 0:
                    first = (free & -free).bit_length() - 1
                    rest = free >> first
                    last = first + (~rest & (rest + 1)).bit_length() - 1
                    free &= ~(((1 << (last - first)) - 1) << first)
                    run = (columns[first], columns[last])
                    if run in runs and runs[run][3] == rows[row]:
                        runs[run] = runs[run][:3] + (rows[row + 1],)
                    else:
                        if run in runs:
                            found.append(runs[run])
                        runs[run] = (run[0], rows[row], run[1], rows[row + 1])
            found.extend(runs.values())
    return found


# Free space on an inner pin layer with obstructions right below and above
# it is closed too, since a router can reach it only across one of them.
# The detailed router did so where its guide ran through the block, with
# vias through the M6 obstruction into such space on M5.
top_pin_layer = max(pin_layers, key=routing.index)
filled = {}
for below, layer, above in zip(routing, routing[1:], routing[2:]):
    if layer in pin_layers and layer != top_pin_layer and below in final and above in final:
        filled[layer] = enclosed(layer, below, above)
for layer, found in filled.items():
    final[layer] = final[layer] + found

written = ["  OBS"]
for layer in order:
    if final[layer]:
        written.append(f"    LAYER {layer} ;")
        written.extend(rect_line("     ", shape) for shape in final[layer])
written.append(lines[obstruction_end])

lines = lines[:obstruction_start] + written + lines[obstruction_end + 1:]
open(options.out, "w").write("\n".join(lines) + ("" if lines[-1] == "" else "\n"))

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
print(f"{len(pins)} signal pins, {len(extended)} with their own wire in the port, "
      f"{len(strips)} short of their edge; {sum(len(found) for found in real.values())} shapes of other nets "
      f"kept around them")
for layer, found in filled.items():
    area = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in found) / 1e6
    print(f"enclosed {layer}: {len(found)} rectangles, {area:.1f} um2 closed between the layers below and above")
for name, other in sorted(crowded.items()):
    print(f"crowded  {name}: {other} lies within spacing of the strip from the pin to its edge")
