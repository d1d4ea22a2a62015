import struct
import zlib

import pya

# values from klayout -rd: tech, lefs, def_file, patch, out, width

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_net_names = True
config.net_property_name = "net"
config.produce_inst_names = True
config.inst_property_name = "inst"

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# what the patch names: new cells, the spares it reconnects and the nets it routes again
new_cells, used, nets = set(), set(), set()
with open(patch) as file:
    for line in file:
        words = line.split()
        if words and words[0] == "cell":
            new_cells.add(words[1])
        elif words and words[0] == "connect":
            if words[1].startswith("spare_"):
                used.add(words[1])
            nets.add(words[3])

picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("eco")
layers = {name: picture.layer(index, 0) for index, name in
          enumerate(["cells", "macros", "spares", "used", "new", "wires"], 1)}
found = {"new": 0, "used": 0, "wires": 0}
def inst_name(instance):
    for key, value in layout.properties(instance.prop_id) if instance.prop_id else []:
        if key in ("inst", 1):
            return value
    return None


# the cells' outlines from their LEF sizes: the LEF cells carry no layout here
sizes = {}
for path in lefs.split():
    with open(path) as file:
        macro = None
        for line in file:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))


for instance in top.each_inst():
    name = inst_name(instance)
    if instance.cell.name not in sizes:
        continue
    width_um, height_um = sizes[instance.cell.name]
    box = instance.trans * pya.Box(0, 0, int(width_um / layout.dbu), int(height_um / layout.dbu))
    if name in new_cells:
        kind = "new"
    elif name in used:
        kind = "used"
    elif name and name.startswith("spare_"):
        kind = "spares"
    elif instance.cell.name.startswith("fakeregfile"):
        kind = "macros"
    elif instance.cell.name.startswith(("FILLER", "DECAP", "TAPCELL", "VIA")):
        continue
    else:
        kind = "cells"
    # marked cells are drawn larger than they are, so that they show at this scale
    if kind in ("spares", "used", "new"):
        box = box.enlarged(int(0.4 / layout.dbu), int(0.4 / layout.dbu))
    canvas.shapes(layers[kind]).insert(box)
    if kind in found:
        found[kind] += 1
for index in layout.layer_indexes():
    for shape in top.shapes(index).each():
        if shape.property("net") in nets:
            canvas.shapes(layers["wires"]).insert(shape.bbox())
            found["wires"] += 1
print(f"eco image: {found['new']} new cells, {found['used']} spares used, {found['wires']} wire shapes of the patch's nets")

# drawn box by box into a picture of its own, marked cells last so that they show
size = int(width)
frame = pya.Box()
for name in ("cells", "macros"):
    for shape in canvas.shapes(layers[name]).each():
        frame += shape.bbox()
scale = (size - 1) / max(frame.width(), frame.height())
pixels = bytearray(size * size * 3)


def fill(box, color):
    x0 = int((box.left - frame.left) * scale)
    x1 = max(x0, int((box.right - frame.left) * scale))
    y0 = int((frame.top - box.top) * scale)
    y1 = max(y0, int((frame.top - box.bottom) * scale))
    rgb = bytes(((color >> 16) & 255, (color >> 8) & 255, color & 255))
    for y in range(max(0, y0), min(size, y1 + 1)):
        row = y * size * 3
        pixels[row + 3 * max(0, x0):row + 3 * min(size, x1 + 1)] = rgb * (min(size, x1 + 1) - max(0, x0))


for name, color in [("cells", 0x383838), ("macros", 0x707070), ("wires", 0xffd000),
                    ("spares", 0x4080ff), ("used", 0x30ff30), ("new", 0xff3030)]:
    for shape in canvas.shapes(layers[name]).each():
        fill(shape.bbox(), color)

rows = b"".join(b"\x00" + bytes(pixels[y * size * 3:(y + 1) * size * 3]) for y in range(size))
header = struct.pack(">IIBBBBB", size, size, 8, 2, 0, 0, 0)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(out, "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))
