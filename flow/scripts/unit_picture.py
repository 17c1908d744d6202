import fnmatch
import pya

# legend name, name patterns, colour; the first match wins
units = [
    ("u_packer", ["u_packer"], "#4e79a7"),
    ("u_crossbar", ["u_crossbar"], "#e15759"),
    ("u_distributor", ["u_distributor"], "#f28e2b"),
    ("u_fabric", ["u_fabric"], "#59a14f"),
    ("u_control", ["u_control"], "#b07aa1"),
    ("u_ring_node", ["u_ring_node"], "#edc948"),
    ("u_prefix_scan", ["u_prefix_scan"], "#ff9da7"),
    ("u_obuf*", ["u_obuf*"], "#9c755f"),
    ("g_port", ["g_port"], "#76b7b2"),
    ("u_morton", ["u_morton"], "#59a14f"),
    ("u_sort_bank", ["u_sort_bank"], "#f28e2b"),
    ("u_refit", ["u_refit"], "#4e79a7"),
    ("repair buffers", ["repair"], "#c8c8c8"),
    ("other", ["*"], "#7f7f7f"),
]
colours = {name: colour for name, _, colour in units}

die = None
cells = {}
macros = []
pins = []
with open(boxes) as source:
    for line in source:
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        box = pya.DBox(*[float(value) for value in fields[-4:]])
        if fields[0] == "die":
            die = box
        elif fields[0] == "cell":
            name = next(name for name, patterns, _ in units
                        if any(fnmatch.fnmatch(fields[1], pattern) for pattern in patterns))
            cells.setdefault(name, []).append(box)
        elif fields[0] == "macro":
            macros.append((fields[1], box))
        elif fields[0] == "pin":
            pins.append(box)
if die is None:
    raise RuntimeError("unit_picture: no die line in " + boxes)

# Sizes of text, ticks and legend are set in pixels, so that they read the
# same at either level. The vector font takes up to 0.95 text heights per letter.
font_width = 0.95
text_pixels = 11
tick_pixels = 9
margin_pixels = 14
entries = [name for name, _, _ in units if name in cells] + ["macro", "pin"]
legend_pixels = int(text_pixels * (2.6 + font_width * max(len(name) for name in entries))) + 2 * margin_pixels
scale = min((int(width) - legend_pixels - 2 * margin_pixels) / die.width(),
            (int(height) - 2 * margin_pixels) / die.height())
pixel = 1.0 / scale
margin = margin_pixels * pixel
frame = pya.DBox(die.left - margin, die.bottom - margin, die.right + margin + legend_pixels * pixel, die.top + margin)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
index = view.create_layout(True)
layout = view.cellview(index).layout()
layout.dbu = 0.001
top = layout.create_cell("units")
view.select_cell(top.cell_index(), index)


def add_layer(number, colour, filled=True, line=1):
    layer = layout.layer(number, 0)
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (number, index + 1)
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0 if filled else 1
    properties.width = line
    view.insert_layer(view.end_layers(), properties)
    return top.shapes(layer)


def add_text(shapes, text, rotation, x, y, size, horizontal):
    shape = pya.DText(text, pya.DTrans(rotation, x, y), size, -1)
    shape.halign = horizontal
    shape.valign = pya.Text.VAlignCenter
    shapes.insert(shape)


# macros under the cells, outlines and names above them
macro_fill = add_layer(1, "#eeeeee")

# Later layers are drawn over earlier ones, so buffers and the largest
# units go first to keep the small units visible.
order = sorted(cells, key=lambda name: (name not in ("repair buffers", "other"), -len(cells[name])))
unit_shapes = {}
for number, name in enumerate(order, 10):
    unit_shapes[name] = add_layer(number, colours[name])
    for box in cells[name]:
        unit_shapes[name].insert(box)

die_line = add_layer(2, "#000000", filled=False)
die_line.insert(die)
macro_line = add_layer(3, "#303030", filled=False, line=3)
labels = add_layer(4, "#202020")


# A macro name is split at its dots into as few lines as fit, across or
# along the macro, at 11 pixels or else 9 or 8; a name that fits no way is
# left out rather than shrunk further.
def fit_label(name, box):
    parts = name.replace(".", " .").split()
    for size_pixels in (text_pixels, 9, 8):
        size = size_pixels * pixel
        for count in range(1, 4):
            per_line = -(-len(parts) // count)
            lines = ["".join(parts[start:start + per_line]) for start in range(0, len(parts), per_line)]
            along = font_width * size * max(len(line) for line in lines) + 8 * pixel
            across = 1.3 * size * len(lines) + 8 * pixel
            for rotation, length, depth in ((pya.DTrans.R0, box.width(), box.height()),
                                            (pya.DTrans.R90, box.height(), box.width())):
                if along < length and across < depth:
                    return "\n".join(lines), rotation, size
    return None


for name, box in macros:
    macro_fill.insert(box)
    macro_line.insert(box)
    fitted = fit_label(name, box)
    if fitted:
        text, rotation, size = fitted
        add_text(labels, text, rotation, box.center().x, box.center().y, size, pya.Text.HAlignCenter)

# pin ticks outside the die, on the edge each pin sits on
pin_marks = add_layer(5, "#c00000")
tick = tick_pixels * pixel
for box in pins:
    center = box.center()
    distances = [center.x - die.left, die.right - center.x, center.y - die.bottom, die.top - center.y]
    edge = distances.index(min(distances))
    half = max(box.width(), box.height(), pixel) / 2
    if edge == 0:
        pin_marks.insert(pya.DBox(die.left - tick, center.y - half, die.left, center.y + half))
    elif edge == 1:
        pin_marks.insert(pya.DBox(die.right, center.y - half, die.right + tick, center.y + half))
    elif edge == 2:
        pin_marks.insert(pya.DBox(center.x - half, die.bottom - tick, center.x + half, die.bottom))
    else:
        pin_marks.insert(pya.DBox(center.x - half, die.top, center.x + half, die.top + tick))

# legend
size = text_pixels * pixel
left = die.right + 2 * margin
row = die.top - size
for name in entries:
    swatch = pya.DBox(left, row - 0.6 * size, left + 1.2 * size, row + 0.6 * size)
    if name == "macro":
        macro_fill.insert(swatch)
        macro_line.insert(swatch)
    elif name == "pin":
        pin_marks.insert(swatch)
    else:
        unit_shapes[name].insert(swatch)
    add_text(labels, name, pya.DTrans.R0, left + 1.8 * size, row, size, pya.Text.HAlignLeft)
    row -= 1.9 * size

view.max_hier()
view.save_image_with_options(picture, int(frame.width() * scale), int(frame.height() * scale), 0, 2, 0, frame, False)
