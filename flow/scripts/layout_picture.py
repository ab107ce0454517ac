import math
import os
import re
import pya

definition = os.environ["PICTURE_DEF"]
picture = os.environ["PICTURE_FILE"]
lef_files = [lef for lef in os.environ["PICTURE_LEFS"].split() if os.path.exists(lef)]
width_pixels = 2000

# macro sizes and classes, routing pitches
sizes = {}
classes = {}
pitches = {}
widths = {}
for lef in lef_files:
    macro = None
    layer_name = None
    direction = None
    with open(lef) as lines:
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "CLASS":
                classes[macro] = " ".join(words[1:])
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and words[1:] == [macro]:
                macro = None
            elif words[0] == "LAYER" and len(words) == 2 and not macro:
                layer_name = words[1]
                direction = None
            elif layer_name and words[0] == "DIRECTION":
                direction = words[1]
            elif layer_name and re.fullmatch(r"\s*PITCH [\d.]+( [\d.]+)? ;\s*", line):
                # a pair gives the x and y pitch; horizontal tracks are spaced in y
                pitch = [float(word) for word in words[1:]]
                pitches.setdefault(layer_name, pitch[-1] if direction == "HORIZONTAL" else pitch[0])
            elif layer_name and re.fullmatch(r"\s*WIDTH [\d.]+ ;.*\s*", line):
                widths.setdefault(layer_name, float(words[1]))
            elif words[0] == "END" and words[1:] == [layer_name]:
                layer_name = None

# The components are read from the DEF text, because the layout reader keeps no placement status.
units = 1000.0
text = []
with open(definition) as lines:
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            break
    for line in lines:
        if line.startswith("END COMPONENTS"):
            break
        text.append(line)
components = []
for entry in " ".join(text).split(";"):
    placement = re.search(r"^\s*- (\S+) (\S+) .*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
    if placement:
        name, master, status, x, y, orient = placement.groups()
        if master not in sizes:
            raise RuntimeError("no LEF macro " + master)
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left = int(x) / units
        bottom = int(y) / units
        components.append((name.replace("\\", ""), master, status, pya.DBox(left, bottom, left + width, bottom + height)))
if not components:
    raise RuntimeError("no placed components in " + definition)

# signal routing and the die, without the supply nets
options = pya.LoadLayoutOptions()
reader = options.lefdef_config
reader.lef_files = lef_files
reader.read_lef_with_def = False
reader.produce_cell_outlines = True
reader.cell_outline_layer = "OUTLINE"
reader.produce_routing = True
reader.produce_via_geometry = False
reader.produce_special_routing = False
reader.produce_pins = False
reader.produce_lef_pins = False
reader.produce_obstructions = False
reader.produce_blockages = False
reader.produce_placement_blockages = False
reader.produce_labels = False
reader.produce_lef_labels = False
reader.produce_fills = False
reader.produce_regions = False
design = pya.Layout()
design.read(definition, options)
design_top = design.top_cell()
die = None
routing = {}
for index in design.layer_indexes():
    name = design.get_info(index).name or ""
    if name == "OUTLINE":
        die = design_top.dbbox_per_layer(index)
    elif re.fullmatch(r"M\d+", name) and not design_top.shapes(index).is_empty():
        routing[name] = index
if die is None:
    raise RuntimeError("no die area in " + definition)
routed = bool(routing)

layout = pya.Layout()
layout.dbu = design.dbu
top = layout.create_cell("picture")
style = {}


def layer(fill, frame, width=1, pattern=0):
    index = layout.layer(len(style) + 1, 0)
    style[index] = (fill, frame, width, pattern)
    return index


# Signal track use in square bins, over all routed layers: the wire length on each layer over
# the track length that its pitch allows. Wires wider than the minimum count as several tracks.
# The scale ends at half of all tracks, which few bins reach. Bins are no finer than 1 um, about
# four cell rows, so that single rows do not show as stripes.
heat_top = 0.5
heat_colors = [0xf7fcf0, 0xe0f3db, 0xccebc5, 0xa8ddb5, 0x7bccc4, 0x4eb3d3, 0x2b8cbe, 0x0868ac, 0x084081, 0x081d58]
heat_layers = [layer(color, color) for color in heat_colors]
if routed:
    bin_size = int(max(1.0, die.width() / 250) / layout.dbu)
    columns = int(math.ceil(die.width() / layout.dbu / bin_size))
    rows = int(math.ceil(die.height() / layout.dbu / bin_size))
    origin_x = int(round(die.left / layout.dbu))
    origin_y = int(round(die.bottom / layout.dbu))
    tracks = [0.0] * (columns * rows)
    for name, index in routing.items():
        if name not in pitches or name not in widths:
            raise RuntimeError("no pitch or width for layer " + name)
        weight = pitches[name] / widths[name]
        for shape in design_top.shapes(index).each():
            box = shape.bbox()
            x0 = box.left - origin_x
            x1 = box.right - origin_x
            y0 = box.bottom - origin_y
            y1 = box.top - origin_y
            for row in range(max(0, y0 // bin_size), min(rows, (y1 - 1) // bin_size + 1)):
                height = min(y1, (row + 1) * bin_size) - max(y0, row * bin_size)
                for column in range(max(0, x0 // bin_size), min(columns, (x1 - 1) // bin_size + 1)):
                    width = min(x1, (column + 1) * bin_size) - max(x0, column * bin_size)
                    tracks[row * columns + column] += width * height * weight
    capacity = float(bin_size * bin_size * len(routing))
    for row in range(rows):
        for column in range(columns):
            use = tracks[row * columns + column] / capacity
            if use > 0.0:
                level = min(len(heat_layers) - 1, int(use / heat_top * len(heat_layers)))
                x = origin_x + column * bin_size
                y = origin_y + row * bin_size
                top.shapes(heat_layers[level]).insert(pya.Box(x, y, x + bin_size, y + bin_size))

# layers from bottom to top
die_layer = layer(0xffffff, 0x303030, 2, 1)
cell_layer = layer(0x9a9a9a, 0x7a7a7a)
if routed:
    tile_layer = layer(0xffffff, 0x303030, 3, 1)
    sram_layer = layer(0xffffff, 0x1b6e20, 3, 1)
else:
    tile_layer = layer(0xc9ddf2, 0x1f5fa8, 3)
    sram_layer = layer(0x8fd18f, 0x1b6e20, 3)
fixed_layer = layer(0xe6007e, 0xe6007e)
group_layer = layer(0xe6007e, 0xe6007e, 3, 1)
spare_layer = layer(0xff8c00, 0x8a4b00, 2)

top.shapes(die_layer).insert(die)

# standard cells, macros and the groups of fixed cells
tiles = []
srams = []
groups = {}
spares = {}
for name, master, status, box in components:
    kind = classes.get(master, "")
    if name.startswith("spare_"):
        cluster = name.split("_")[1]
        spares[cluster] = spares.get(cluster, pya.DBox()) + box
        continue
    if kind.startswith("BLOCK"):
        if re.search("ram|regfile", master, re.IGNORECASE):
            srams.append((name, box))
            top.shapes(sram_layer).insert(box)
        else:
            tiles.append((name, box))
            top.shapes(tile_layer).insert(box)
    elif kind in ("CORE SPACER", "CORE WELLTAP") or kind.startswith("ENDCAP"):
        continue
    elif status == "FIXED":
        top.shapes(fixed_layer).insert(box)
        group = re.split(r"[\[$]", name)[0]
        groups[group] = groups.get(group, pya.DBox()) + box
    elif not routed:
        top.shapes(cell_layer).insert(box)

# Text keeps one pixel size whatever the die, so that it reads at half the picture's width.
scale = width_pixels / (die.width() * 1.04)

# spare clusters drawn at least 12 pixels high, so that they show at any scale
for box in spares.values():
    grow = max(0.0, (12 / scale - box.height()) / 2)
    top.shapes(spare_layer).insert(box.enlarged(grow, grow))
font = pya.QFont("DejaVu Sans")
font.setPixelSize(26)
large_font = pya.QFont("DejaVu Sans")
large_font.setPixelSize(40)
large_font.setBold(True)
pad = 10 / scale
limit = die.enlarged(die.width() * 0.02, 80 / scale)


def text_path(text, text_font):
    path = pya.QPainterPath()
    path.addText(0, 0, text_font, text)
    return path


def text_size(text, text_font, rotated=False):
    bounds = text_path(text, text_font).boundingRect()
    width = (bounds.width + 12) / scale
    height = (bounds.height + 12) / scale
    return pya.DBox(0, 0, height, width) if rotated else pya.DBox(0, 0, width, height)


def group_frame(box):
    least = 36 / scale
    return box.enlarged(pad + max(0.0, least - box.width()) / 2, pad + max(0.0, least - box.height()) / 2)


labels = []
taken = []
frames = [group_frame(box) for box in groups.values()]


def place_label(text, text_font, anchor, inside):
    if inside:
        for rotated in (False, True):
            size = text_size(text, text_font, rotated)
            if size.width() < anchor.width() * 0.95 and size.height() < anchor.height() * 0.9:
                labels.append((text, text_font, anchor.center(), rotated))
                taken.append(size.moved(anchor.center() - size.center()))
                return
    size = text_size(text, text_font)
    gap = 6 / scale
    candidates = []
    for y in (anchor.bottom - gap - size.height(), anchor.top + gap):
        for x in (anchor.center().x - size.width() / 2, anchor.left, anchor.right - size.width()):
            candidates.append(size.moved(x, y))
    for x in (anchor.right + gap, anchor.left - gap - size.width()):
        candidates.append(size.moved(x, anchor.center().y - size.height() / 2))

    # labels never cross, and keep off the SRAMs and register groups before the tiles
    def cost(candidate):
        clash = 1000 * sum(candidate.overlaps(box) for box in taken)
        clash += 10 * sum(candidate.overlaps(box) for name, box in srams if not box.overlaps(anchor))
        clash += 10 * sum(candidate.overlaps(box) for box in frames if not box.overlaps(anchor))
        clash += sum(candidate.overlaps(box) for name, box in tiles)
        return clash + (0 if limit.contains(candidate.p1) and limit.contains(candidate.p2) else 10000)

    best = min(candidates, key=cost)
    labels.append((text, text_font, best.center(), False))
    taken.append(best)


for name, box in tiles:
    place_label(name, large_font, box, True)
for name, box in sorted(srams, key=lambda item: -item[1].area()):
    place_label(name.rsplit(".", 1)[0], font, box, True)
for frame in frames:
    top.shapes(group_layer).insert(frame)
for group, box in sorted(groups.items()):
    place_label(group, font, group_frame(box), False)

canvas = die.enlarged(die.width() * 0.02, 20 / scale)
for box in taken:
    canvas += box.enlarged(0, 10 / scale)

# layout image
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("drawing-workers", "2")
view.show_layout(layout, False)
view.clear_layers()
for index, (fill, frame, width, pattern) in style.items():
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % layout.get_info(index).layer
    properties.fill_color = fill
    properties.frame_color = frame
    properties.width = width
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
layout_pixels = int(round(canvas.height() * scale))
image = view.get_image_with_options(width_pixels, layout_pixels, 0, 2, 0, canvas, False)

# legend rows under the layout
legend = [(tile_layer, "lane tile" + (", top-level wires only" if routed else "")), (sram_layer, "SRAM macro (label.u_macro)"),
          (cell_layer, "standard cell"), (fixed_layer, "FIXED standard cell, grouped by name"),
          (spare_layer, "spare cluster (spare_*), drawn enlarged")]
legend = [(index, text) for index, text in legend if not top.shapes(index).is_empty()]
if routed:
    legend.append((None, "signal track use, %s" % ", ".join(sorted(routing, key=lambda name: int(name[1:])))))
metrics = pya.QFontMetricsF(font)
ramp_pixels = 24 * len(heat_layers)
legend_rows = [[]]
x = 30
for index, text in legend:
    swatch = 28 if index is not None else ramp_pixels + 110
    advance = swatch + 12 + metrics.horizontalAdvance(text) + 40
    if x + advance > width_pixels - 30 and legend_rows[-1]:
        legend_rows.append([])
        x = 30
    legend_rows[-1].append((index, text, x))
    x += advance
bar = 10 ** math.floor(math.log10(die.width() / 8))
bar *= max(step for step in (1, 2, 5) if step * bar <= die.width() / 8)
bar_label = "%g um" % bar
if x + 20 + metrics.horizontalAdvance(bar_label) + bar * scale > width_pixels - 30:
    legend_rows.append([])
row_pixels = 44
result = pya.QImage(width_pixels, layout_pixels + row_pixels * len(legend_rows) + 20, pya.QImage.Format_RGB32)
result.fill(0xffffff)
painter = pya.QPainter(result)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.drawImage(0, 0, image)


def pixel(point):
    return pya.QPointF((point.x - canvas.left) * scale, (canvas.top - point.y) * scale)


def draw_text(text, text_font, center, rotated):
    path = text_path(text, text_font)
    bounds = path.boundingRect()
    transform = pya.QTransform()
    transform.translate(center.x, center.y)
    if rotated:
        transform.rotate(-90)
    transform.translate(-bounds.center().x, -bounds.center().y)
    path = transform.map(path)
    painter.strokePath(path, pya.QPen(pya.QBrush(pya.QColor(255, 255, 255)), 5))
    painter.fillPath(path, pya.QBrush(pya.QColor(0, 0, 0)))


def draw_swatch(x, y, size, index):
    fill, frame, width, pattern = style[index]
    painter.setPen(pya.QPen(pya.QBrush(pya.QColor("#%06x" % frame)), 2))
    painter.setBrush(pya.QBrush(pya.QColor("#%06x" % fill)))
    painter.drawRect(pya.QRectF(x, y, size, size))


for text, text_font, center, rotated in labels:
    draw_text(text, text_font, pixel(center), rotated)

for number, row in enumerate(legend_rows):
    y = layout_pixels + 8 + number * row_pixels
    for index, text, x in row:
        if index is None:
            draw_text("0", font, pya.QPointF(x + 10, y + 14), False)
            for level, heat_layer in enumerate(heat_layers):
                draw_swatch(x + 30 + level * 24, y, 24, heat_layer)
            x += 30 + ramp_pixels + 10
            top_label = "%d%%" % round(heat_top * 100)
            draw_text(top_label, font, pya.QPointF(x + metrics.horizontalAdvance(top_label) / 2, y + 14), False)
            x += 70
        else:
            draw_swatch(x, y, 28, index)
        draw_text(text, font, pya.QPointF(x + 40 + metrics.horizontalAdvance(text) / 2, y + 14), False)

# scale bar
y = layout_pixels + 8 + (len(legend_rows) - 1) * row_pixels + 14
right = pixel(pya.DPoint(die.right, 0)).x
painter.fillRect(pya.QRectF(right - bar * scale, y - 4, bar * scale, 8), pya.QColor(0, 0, 0))
draw_text(bar_label, font, pya.QPointF(right - bar * scale - 16 - metrics.horizontalAdvance(bar_label) / 2, y), False)
painter.end()

if not result.save(picture):
    raise RuntimeError("cannot write " + picture)
