import os
import re
import pya

source = pya.Layout()
source.read(os.environ["GDS"])
top = source.top_cell()
die = top.bbox()
micron = round(1 / source.dbu)

# UNITS AND COLOURS
units = {
    "u_normalize": ("normalize", 0xf3e3a0),
    "u_mask": ("mask", 0xf2c4c4),
    "u_labeler": ("labeler", 0xbfe0ea),
    "u_region_accum": ("region accum", 0xd5cbe8),
    "u_region_close": ("region close", 0xf5d2b0),
    "u_tile_map": ("tile map", 0x9fd8cf),
    "u_apply": ("apply", 0xd8e8b0),
    "control": ("control, CDC, ring", 0xe0d0c0),
    "top": ("buffers, clock tree", 0xdcdcdc),
}
sram_colour = 0x1f4e9c
regfile_colour = 0x9c2a7a
strap_colour = 0xe08a00
pin_colour = 0xd00000
physical = ("VIA", "FILLER", "DECAP", "TAPCELL", "TIE")

# CELLS AND MACROS
cells = {unit: pya.Region() for unit in units}
sizes = {}
srams = []
regfiles = []
for inst in top.each_inst():
    name = inst.cell.name
    if name.startswith(physical):
        continue
    path = (inst.property(1) or "").split("/")
    if name.startswith("fake"):
        # The macro cells of the GDS are empty, so their outlines come from the SIZE of their LEF.
        if name not in sizes:
            with open(os.path.join(os.environ["LEF_DIR"], name + ".lef")) as lef:
                width, height = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", lef.read()).groups()
            sizes[name] = pya.DBox(0, 0, float(width), float(height))
        box = (inst.dcplx_trans * sizes[name]).to_itype(source.dbu)
        (srams if name.startswith("fakeram") else regfiles).append((box, path))
    else:
        unit = path[0] if len(path) > 1 else "top"
        cells[unit if unit in units else "control"].insert(inst.bbox())

# Rows of 0.27 um are closed into solid areas, because single cells alias to noise at this scale.
closing = micron // 2
for unit, region in cells.items():
    cells[unit] = region.merged().sized(closing).sized(-closing)

# SUPPLY STRAPS AND PINS
straps = pya.Region(top.shapes(source.layer(90, 0)))
pins = []
pin_sides = {}
for metal in (19, 20, 30, 40, 50, 60, 70):
    for shape in top.shapes(source.layer(metal, 251)).each():
        box = shape.bbox()
        gaps = {
            "west": box.left - die.left,
            "east": die.right - box.right,
            "south": box.bottom - die.bottom,
            "north": die.top - box.top,
        }
        side = min(gaps, key=gaps.get)
        pins.append((box, side))
        pin_sides.setdefault(side, set()).add("M1" if metal == 19 else f"M{metal // 10}")

# PICTURE
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell(top.name)
layers = []


def layer(frame, fill, dither=0, width=1):
    index = picture.layer(len(layers), 0)
    layers.append((len(layers), frame, fill, dither, width))
    return canvas.shapes(index)


font = pya.TextGenerator.default_generator()


def text(string, height, x, y, rotate=False, anchor_left=False):
    glyphs = font.text(string, picture.dbu, height / font.dheight())
    if rotate:
        glyphs.transform(pya.Trans(pya.Trans.R90))
    box = glyphs.bbox()
    left = box.left if anchor_left else box.center().x
    return glyphs.moved(x - left, y - box.center().y)


die_shapes = layer(0x000000, 0xffffff, dither=1, width=2)
cell_shapes = {unit: layer(fill, fill) for unit, (_, fill) in units.items()}
strap_shapes = layer(strap_colour, strap_colour, width=2)
sram_shapes = layer(0x0c2a5c, sram_colour)
regfile_shapes = layer(0x5a1046, regfile_colour)
pin_shapes = layer(pin_colour, pin_colour)
labels = layer(0x000000, 0x000000)
white_labels = layer(0xffffff, 0xffffff)

die_shapes.insert(die)
for unit, region in cells.items():
    cell_shapes[unit].insert(region)

# At full width the straps would cover nearly a third of the core, so only their centre lines are drawn.
for strap in straps.each():
    box = strap.bbox()
    centre = box.center()
    if box.height() > box.width():
        strap_shapes.insert(pya.Edge(centre.x, box.bottom, centre.x, box.top))
    else:
        strap_shapes.insert(pya.Edge(box.left, centre.y, box.right, centre.y))


def macro_label(path):
    name = re.sub(r"^u_", "", path[1] if len(path) > 2 else path[0])
    bank = re.match(r"gen_bank\[(\d+)\]\.(\w+)", name)
    return bank.group(2) + bank.group(1) if bank else name


for shapes, macros in ((sram_shapes, srams), (regfile_shapes, regfiles)):
    for box, path in macros:
        shapes.insert(box)
        centre = box.center()
        white_labels.insert(text(macro_label(path), 3.0, centre.x, centre.y, rotate=True))

# Pins are far narrower than a pixel, so each is drawn as a tick of 0.4 x 3 um across its edge.
tick = 3 * micron
half = int(0.2 * micron)
for box, side in pins:
    centre = box.center()
    if side == "west":
        pin_shapes.insert(pya.Box(die.left - tick, centre.y - half, die.left, centre.y + half))
    elif side == "east":
        pin_shapes.insert(pya.Box(die.right, centre.y - half, die.right + tick, centre.y + half))
    elif side == "south":
        pin_shapes.insert(pya.Box(centre.x - half, die.bottom - tick, centre.x + half, die.bottom))
    else:
        pin_shapes.insert(pya.Box(centre.x - half, die.top, centre.x + half, die.top + tick))

# LEGEND
pin_layers = ", ".join(f"{'/'.join(sorted(metals))} {side}" for side, metals in sorted(pin_sides.items()))
legend = [
    (sram_shapes, "SRAM 256x64"),
    (regfile_shapes, "register file 128x64, 64x64"),
    (strap_shapes, "M9 supply straps"),
    (pin_shapes, f"signal pins ({pin_layers})"),
]
legend += [(cell_shapes[unit], name) for unit, (name, _) in units.items()]
legend.append((None, f"die {die.width() * source.dbu:.1f} x {die.height() * source.dbu:.1f} um"))
row_height = 6 * micron
swatch = 4 * micron
columns = 4
column_width = (die.width() + tick) // columns
for index, (shapes, name) in enumerate(legend):
    x = die.left - tick + (index % columns) * column_width
    y = die.bottom - (index // columns + 2) * row_height
    if shapes is not None:
        shapes.insert(pya.Box(x, y, x + swatch, y + swatch))
        x += swatch + micron
    labels.insert(text(name, 3.0, x, y + swatch // 2, anchor_left=True))

# DRAW
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for number, frame, fill, dither, width in layers:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image_with_options(os.environ["IMAGE"], 1200, 720, 0, 2)
