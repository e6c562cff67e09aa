# ============================================================================
# outline_picture.py
# Outline picture: rows, labelled macros and pins
# ============================================================================
# Run as: klayout -zz -r outline_picture.py -rd defs=A.def[,B.def] -rd titles=A[,B]
#         -rd lefs=MACRO.lef,.. -rd png=OUT.png
import re
import pya

defs = defs.split(",")
titles = titles.split(",")
lef_files = lefs.split(",")

# Macro sizes from their LEF
sizes = {}
for lef in lef_files:
    text = open(lef).read()
    for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        sizes[name] = (float(width), float(height))


def label_of(instance):
    found = re.search(r"u_dir_way(\d+)", instance)
    if found:
        return "W" + found.group(1)
    found = re.search(r"u_rlc_tag(\d+)", instance)
    if found:
        return "T" + found.group(1)
    found = re.search(r"u_rlc_data(\d+)", instance)
    if found:
        return "D" + found.group(1)
    return instance.split(".")[-2]


def read_def(path):
    die, rows, macros, pins = [], [], [], []
    units = 1000.0
    section = None
    pin = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(v) for v in re.findall(r"-?\d+", line)]
                die = [(numbers[i] / units, numbers[i + 1] / units) for i in range(0, len(numbers), 2)]
            elif words[0] == "ROW":
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                rows.append((x / units, y / units, count * step / units))
            elif words[0] in ("COMPONENTS", "PINS") and len(words) > 1:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS"):
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and words[2] in sizes:
                at = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                macros.append((words[1], words[2], float(at.group(1)) / units, float(at.group(2)) / units))
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1], "layer": None, "at": None, "power": False}
                    pins.append(pin)
                if pin is None:
                    continue
                if "USE" in words and ("POWER" in words or "GROUND" in words):
                    pin["power"] = True
                if "LAYER" in words and pin["layer"] is None:
                    pin["layer"] = words[words.index("LAYER") + 1]
                for keyword in ("PLACED", "FIXED"):
                    if keyword in words and pin["at"] is None:
                        at = re.search(keyword + r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                        pin["at"] = (float(at.group(1)) / units, float(at.group(2)) / units)
    return die, rows, macros, [p for p in pins if not p["power"] and p["at"]]


# Drawing layers of the picture
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("PICTURE")
layer_die = layout.layer(1, 0)
layer_rows = layout.layer(2, 0)
layer_ram = layout.layer(3, 0)
layer_regfile = layout.layer(4, 0)
layer_text = layout.layer(5, 0)
pin_layers = {}
pin_colours = {"M4": 0xe03030, "M5": 0xf0a000, "M6": 0x9040e0, "M7": 0x00a0c0}


def box(x0, y0, x1, y1):
    return pya.DBox(x0, y0, x1, y1)


offset = 0.0
for index, path in enumerate(defs):
    die, rows, macros, pins = read_def(path)
    width = max(x for x, _ in die)
    height = max(y for _, y in die)
    shift = pya.DTrans(offset, 0)
    top.shapes(layer_die).insert(pya.DPolygon([pya.DPoint(x, y) for x, y in die]).transformed(shift))
    for x, y, length in rows:
        top.shapes(layer_rows).insert(box(x, y, x + length, y + 0.27).transformed(shift))
    for instance, master, x, y in macros:
        w, h = sizes[master]
        layer = layer_ram if master.startswith("fakeram") else layer_regfile
        top.shapes(layer).insert(box(x, y, x + w, y + h).transformed(shift))
        text = pya.DText(label_of(instance), pya.DTrans(x + 0.8, y + h / 2))
        text.size = 2.6 if w < 10 else 5.0
        top.shapes(layer_text).insert(text.transformed(shift))
    for pin in pins:
        name = pin["layer"] or "M4"
        if name not in pin_layers:
            pin_layers[name] = layout.layer(10 + len(pin_layers), 0, name)
        x, y = pin["at"]
        top.shapes(pin_layers[name]).insert(box(x - 1.0, y - 1.0, x + 1.0, y + 1.0).transformed(shift))
    title = pya.DText(titles[index], pya.DTrans(0, height + 4))
    title.size = 9.0
    top.shapes(layer_text).insert(title.transformed(shift))
    offset += width + 30.0

# Legend of the pin layers, under the first outline
for position, name in enumerate(sorted(pin_layers)):
    x = position * 40.0
    top.shapes(pin_layers[name]).insert(box(x, -14.0, x + 5.0, -9.0))
    text = pya.DText(name + " pins", pya.DTrans(x + 7.0, -14.0))
    text.size = 6.0
    top.shapes(layer_text).insert(text)

# View and colours
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("apply-text-trans", "true")
view.set_config("default-text-size", "4")
view.set_config("text-color", "#000000")
view.show_layout(layout, False)


def style(layer, fill, frame, pattern, width=1):
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


view.clear_layers()
style(layer_rows, 0xd8d8d8, 0xd8d8d8, 0)
style(layer_ram, 0x3a7bd5, 0x1d3d6a, 0)
style(layer_regfile, 0x2ca05a, 0x145028, 0)
style(layer_die, 0xffffff, 0x000000, 1, 2)
for name, layer in sorted(pin_layers.items()):
    style(layer, pin_colours.get(name, 0xff00ff), pin_colours.get(name, 0xff00ff), 0)
style(layer_text, 0x000000, 0x000000, 1)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1200, int(1200 * 0.5 if len(defs) > 1 else 1200 * 0.8))
print("outline_picture.py: wrote", png)
