import os
import re
import sys

import klayout.db as db

handoff = sys.argv[1]
platform = os.environ["PLATFORM_DIR"]
failures = []


def fail(message):
    print(f"FAIL: {message}")
    failures.append(message)


def view(name):
    path = os.path.join(handoff, name)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        print(f"FAIL: {path} is missing or empty")
        sys.exit(1)
    return path


# layer numbers of the kit's stream-out
layers = {"M4": 40, "M5": 50, "M7": 70}
above = {"V7": 75, "M8": 80, "V8": 85, "M9": 90, "V9": 95}
label_type = 2
pin_type = 251
boundary = (235, 0)

with open(view("pws.lef")) as file:
    size = re.search(r"\n  SIZE (\S+) BY (\S+) ;", file.read())
width, height = float(size.group(1)), float(size.group(2))

pins = {}
with open(view("pws_pins.txt")) as file:
    for line in file:
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 6:
            fail(f"unparsed line in pws_pins.txt: {line.strip()}")
            continue
        edge, place, name, layer, x, y = fields
        pins[name] = (layer, float(x), float(y))

with open(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")) as file:
    m7 = re.search(r"\nLAYER M7\n(.*?)\nEND M7", file.read(), re.S).group(1)
m7_width = float(re.search(r"\n\s*WIDTH (\S+) ;", m7).group(1))
m7_spacing = float(re.search(r"\n\s*SPACING (\S+) ;", m7).group(1))

layout = db.Layout()
layout.read(view("pws.gds"))
tops = [cell.name for cell in layout.top_cells()]
if tops != ["pws"]:
    fail(f"top cells {tops}, not pws alone")
    sys.exit(1)
top = layout.top_cell()


def region(number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


# outline
outline = region(*boundary).bbox().to_dtype(layout.dbu)
if (outline.left, outline.bottom, outline.right, outline.top) != (0, 0, width, height):
    fail(f"outline {outline} in the GDS, SIZE {width} BY {height} in the abstract")

# nothing above M7
for name, number in above.items():
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and not top.begin_shapes_rec(index).at_end():
            fail(f"shapes on {name} ({info.layer}/{info.datatype}) in the GDS")

# reserved M7 tracks clear
# Each reserved track is widened by the M7 spacing on both sides, so a shape at exactly the spacing touches the
# strip and leaves no overlap.
strips = db.Region()
track = 0.016
while track <= width:
    half = m7_width / 2 + m7_spacing
    strips.insert(db.DBox(track - half, 0, track + half, height).to_itype(layout.dbu))
    track += 0.192
m7_shapes = region(layers["M7"], 0)
on_tracks = m7_shapes & strips
print(f"{m7_shapes.count()} M7 shapes and {strips.count()} reserved tracks, {on_tracks.count()} overlaps")
for box in list(on_tracks.each())[:10]:
    fail(f"M7 shape within spacing of a reserved track at {box.bbox().to_dtype(layout.dbu)}")

# pin labels where the pin order puts them
labelled = {}
for layer, number in layers.items():
    shapes = region(number, pin_type)
    index = layout.find_layer(number, label_type)
    if index is None:
        continue
    texts = top.begin_shapes_rec(index)
    while not texts.at_end():
        shape = texts.shape()
        if shape.is_text():
            text = shape.text.transformed(texts.trans())
            labelled[text.string] = (layer, text.x * layout.dbu, text.y * layout.dbu)
            point = db.Box(text.x, text.y, text.x, text.y).enlarged(1, 1)
            if text.string not in ("VDD", "VSS") and not shapes.interacting(db.Region(point)).count():
                fail(f"label {text.string} on {layer} is on no pin shape")
        texts.next()
for name, (layer, x, y) in pins.items():
    if name not in labelled:
        fail(f"port {name} of the pin order has no label in the GDS")
        continue
    label_layer, label_x, label_y = labelled[name]
    if label_layer != layer or abs(label_x - x) > 0.001 or abs(label_y - y) > 0.001:
        fail(f"port {name} is labelled on {label_layer} at {label_x:.3f} {label_y:.3f} um and in the pin order "
             f"on {layer} at {x:.3f} {y:.3f} um")
for name in labelled:
    if name not in pins and name not in ("VDD", "VSS"):
        fail(f"label {name} of the GDS is not in the pin order")
for name in ("VDD", "VSS"):
    if name not in labelled:
        fail(f"no {name} label in the GDS")
print(f"{len(labelled)} labels in the GDS, {len(pins)} ports in the pin order")

if failures:
    print(f"{len(failures)} failures")
    sys.exit(1)
