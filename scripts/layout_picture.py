"""Draws the JSON of scripts/layout_dump.py as a PNG:
QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r scripts/layout_picture.py -rd shapes=IN -rd png=OUT
  [-rd width=1600] [-rd small=OUT_SMALL] [-rd caption=TEXT]"""
import json

import pya

shapes = json.load(open(shapes))
options = globals()

# LAYERS
# Later layers are drawn over earlier ones. Power straps lie under the macros
# and the routed metal is kept pale, so that the clock trunk and the labels
# stand out.
styles = [
    ("cells", 0xc6d1e2, 0),
    ("blockages", 0xf0a030, 5),
    ("power", 0xe8d8d8, 0),
    ("macros", 0xbcbcbc, 0),
    ("met1", 0xa9bfdc, 0),
    ("met2", 0xc3b1da, 0),
    ("met3", 0xa6d2b2, 0),
    ("met4", 0xe0c49a, 0),
    ("fixed", 0x00b000, 0),
    ("read_data", 0xe00000, 0),
    ("pins", 0xe00000, 0),
    ("outline", 0x000000, 0),
]
colours = {name: colour for name, colour, pattern in styles}
patterns = {name: pattern for name, colour, pattern in styles}

# Small shapes grow and outlines get their width in pixels of the full-size
# picture, about 2 um on this block.
pixel_size = (shapes["die"][2] - shapes["die"][0]) / 1500.0
grow = {"fixed": 0.75 * pixel_size, "read_data": 0.75 * pixel_size, "pins": 2.0 * pixel_size}
trunk_colour = pya.QColor(0xd0, 0x10, 0x60)
tap_colour = pya.QColor(0x20, 0x20, 0x20)
text_colour = pya.QColor(0x20, 0x20, 0x20)

layout = pya.Layout()
layout.dbu = 0.001
cell = layout.create_cell("LAYOUT")
layers = {name: layout.layer(number + 1, 0, name) for number, (name, colour, pattern) in enumerate(styles)}


# A routed block has a few million wire pieces, and a region filled from one
# list takes them about twice as fast as single inserts.
def insert_boxes(name, boxes, margin=0.0):
    if not boxes:
        return
    region = pya.Region()
    region.insert([pya.Box(int((x0 - margin) * 1000), int((y0 - margin) * 1000),
                           int((x1 + margin) * 1000), int((y1 + margin) * 1000)) for x0, y0, x1, y1 in boxes])
    cell.shapes(layers[name]).insert(region)


# OUTLINES
for name, line_width in (("core", 1.5 * pixel_size), ("die", 0.5 * pixel_size)):
    x0, y0, x1, y1 = shapes[name]
    corners = [pya.DPoint(x0, y0), pya.DPoint(x1, y0), pya.DPoint(x1, y1), pya.DPoint(x0, y1), pya.DPoint(x0, y0)]
    cell.shapes(layers["outline"]).insert(pya.DPath(corners, line_width))

# SHAPES
for name in ("blockages", "cells", "fixed", "read_data", "pins"):
    insert_boxes(name, shapes[name], grow.get(name, 0.0))
insert_boxes("macros", [macro["box"] for macro in shapes["macros"]])
for layer_name, boxes in shapes["metal"].items():
    if layer_name in layers:
        insert_boxes(layer_name, boxes)
for boxes in shapes["power"].values():
    insert_boxes("power", boxes)

# VIEW
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.add_missing_layers()
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    name = layout.get_info(properties.layer_index()).name
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = patterns[name]
    properties.width = 1
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.max_hier()


def caption_text():
    routed_metal = len(shapes["trunk"]) + sum(len(boxes) for boxes in shapes["metal"].values())
    words = "%s, %s: %s" % (shapes["design"], shapes["database"], "routed" if routed_metal else "no routed metal")
    if shapes["trunk_nets"]:
        words += ", clock trunk of %d nets (%d routed) and %d taps" % (
            shapes["trunk_nets"], shapes["trunk_nets_routed"], len(shapes["taps"]))
    else:
        words += ", no clock trunk"
    if options.get("caption"):
        words += ". " + options["caption"]
    return words


# A picture under 1000 px wide (the README's) keeps the legend and drops the
# caption line. Text, dots and the trunk width scale with the picture, down
# to a floor that stays readable.
def draw(width, path):
    scale = width / 1600.0
    height = int(round(width * 1150 / 1600.0))
    small = width < 1000
    margin = 12 * scale
    footer = (30 if small else 62) * scale

    # Scale and target box
    die_x0, die_y0, die_x1, die_y1 = shapes["die"]
    area_width = width - 2 * margin
    area_height = height - footer - 2 * margin
    microns_per_pixel = max((die_x1 - die_x0) / area_width, (die_y1 - die_y0) / area_height)
    left = die_x0 - (margin + (area_width - (die_x1 - die_x0) / microns_per_pixel) / 2) * microns_per_pixel
    top = die_y1 + (margin + (area_height - (die_y1 - die_y0) / microns_per_pixel) / 2) * microns_per_pixel
    target = pya.DBox(left, top - height * microns_per_pixel, left + width * microns_per_pixel, top)

    def pixel(x, y):
        return (x - left) / microns_per_pixel, (top - y) / microns_per_pixel

    def font(size, bold=False):
        result = pya.QFont("DejaVu Sans")
        result.setPixelSize(max(10, int(round(size * scale))))
        result.setBold(bold)
        return result

    image = view.get_image_with_options(width, height, 1, 2, 0, target, False)
    painter = pya.QPainter(image)
    painter.setRenderHint(pya.QPainter.Antialiasing, True)

    # Trunk wires get a fixed width in pixels, since a 0.6 um wire is far
    # below one pixel at this scale.
    trunk_pixels = max(3.0, 4.0 * scale)
    painter.setPen(pya.QPen(pya.Qt.NoPen))
    painter.setBrush(pya.QBrush(trunk_colour))
    for x0, y0, x1, y1 in shapes["trunk"]:
        px0, py1 = pixel(x0, y0)
        px1, py0 = pixel(x1, y1)
        grow_x = max(0.0, (trunk_pixels - (px1 - px0)) / 2)
        grow_y = max(0.0, (trunk_pixels - (py1 - py0)) / 2)
        painter.drawRect(pya.QRectF(px0 - grow_x, py0 - grow_y, px1 - px0 + 2 * grow_x, py1 - py0 + 2 * grow_y))

    # Trunk stages as squares, taps as dots
    stage_pixels = max(5.0, 7.0 * scale)
    for x, y in shapes["trunk_cells"]:
        px, py = pixel(x, y)
        painter.drawRect(pya.QRectF(px - stage_pixels / 2, py - stage_pixels / 2, stage_pixels, stage_pixels))
    dot_pixels = max(5.0, 8.0 * scale)
    painter.setPen(pya.QPen(pya.QBrush(pya.QColor(0xff, 0xff, 0xff)), 1.0))
    painter.setBrush(pya.QBrush(tap_colour))
    for x, y in shapes["taps"]:
        px, py = pixel(x, y)
        painter.drawEllipse(pya.QRectF(px - dot_pixels / 2, py - dot_pixels / 2, dot_pixels, dot_pixels))

    # Macro names, the wrapper's instance without the macro inside it
    label_font = font(22, True)
    label_metrics = pya.QFontMetrics(label_font)
    painter.setFont(label_font)
    painter.setPen(pya.QPen(text_colour))
    for macro in shapes["macros"]:
        x, y = pixel((macro["box"][0] + macro["box"][2]) / 2, (macro["box"][1] + macro["box"][3]) / 2)
        label = macro["name"].replace("\\", "").split(".")[0].split("/")[0]
        painter.drawText(pya.QPointF(x - label_metrics.horizontalAdvance(label) / 2, y + label_metrics.ascent() / 2), label)

    # Legend
    legend = [
        ("met1 to met4", "metal", None),
        ("power straps", "rect", pya.QColor(colours["power"])),
        ("SRAM macro", "rect", pya.QColor(colours["macros"])),
        ("pins" if small else "SRAM read data, pins", "rect", pya.QColor(colours["pins"])),
        ("clock trunk", "line", trunk_colour),
        ("clock tap", "dot", tap_colour),
    ]
    if not small:
        legend[:0] = [("cells", "rect", pya.QColor(colours["cells"]))]
        legend[5:5] = [("fixed cells", "rect", pya.QColor(colours["fixed"]))]
        legend[7:7] = [("trunk stage", "square", trunk_colour)]
    legend_font = font(15)
    metrics = pya.QFontMetrics(legend_font)
    painter.setFont(legend_font)
    swatch = metrics.height() * 0.8
    x = margin
    y = height - footer + (footer / 2 if small else footer * 0.3)
    for text, kind, colour in legend:
        painter.setPen(pya.QPen(pya.Qt.NoPen))
        if colour is not None:
            painter.setBrush(pya.QBrush(colour))
        if kind == "metal":
            for index, layer_name in enumerate(("met1", "met2", "met3", "met4")):
                painter.setBrush(pya.QBrush(pya.QColor(colours[layer_name])))
                painter.drawRect(pya.QRectF(x + index * swatch * 0.4, y - swatch / 2, swatch * 0.4, swatch))
            advance = swatch * 1.6
        elif kind == "line":
            painter.drawRect(pya.QRectF(x, y - trunk_pixels / 2, swatch * 1.5, trunk_pixels))
            advance = swatch * 1.5
        elif kind == "square":
            painter.drawRect(pya.QRectF(x, y - stage_pixels / 2, stage_pixels, stage_pixels))
            advance = stage_pixels
        elif kind == "dot":
            painter.drawEllipse(pya.QRectF(x, y - dot_pixels / 2, dot_pixels, dot_pixels))
            advance = dot_pixels
        else:
            painter.drawRect(pya.QRectF(x, y - swatch / 2, swatch, swatch))
            advance = swatch
        painter.setPen(pya.QPen(text_colour))
        text_x = x + advance + 0.4 * swatch
        painter.drawText(pya.QPointF(text_x, y + metrics.ascent() / 2 - 1), text)
        x = text_x + metrics.horizontalAdvance(text) + 1.4 * swatch

    # Caption
    if not small:
        painter.setFont(font(14))
        painter.drawText(pya.QPointF(margin, height - footer * 0.18), caption_text())

    painter.end()
    if not image.save(path):
        raise RuntimeError("could not write " + path)


draw(int(options.get("width", 1600)), png)
if options.get("small"):
    draw(700, options["small"])
