# ============================================================================
# grade_picture.py : placed cells coloured by unit, with macros
# ============================================================================
# Run as: klayout -zz -rd def_path=DEF -rd lef_dir=LEF_DIR -rd png=PNG
#         [-rd gated=1] [-rd scale_def=DEF] -r flow/grade_picture.py

import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay


# klayout ends with status 0 on a SystemExit that carries a message, so every
# failure goes through here to give make a non-zero status.
def fail(message):
    sys.stderr.write(f"grade_picture: {message}\n")
    sys.exit(1)


# Inputs
for variable in ("def_path", "lef_dir", "png"):
    if variable not in globals():
        fail(f"no value for {variable}, pass it with -rd {variable}=...")
if not os.path.isfile(def_path):
    fail(f"no DEF at {def_path}")
lef_files = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
show_gated = globals().get("gated", "0") == "1"
if not lef_files:
    fail(f"no LEF in {lef_dir}")

# ----------------------------------------------------------------------------
# Masters from the LEF
# ----------------------------------------------------------------------------

masters = {}
for lef_file in lef_files:
    master = None
    with open(lef_file) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"class": "", "size": None}
                masters.setdefault(words[1], master)
            elif master is None:
                continue
            elif words[0] == "CLASS" and not master["class"]:
                master["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE" and master["size"] is None:
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] in ("PIN", "OBS"):
                master = None

# ----------------------------------------------------------------------------
# Placed instances from the DEF
# ----------------------------------------------------------------------------

# Reading stops at the end of COMPONENTS because the routing that follows is
# most of the file.
units_per_micron = 1000.0
die = None
design = "design"
instances = []
unplaced = 0
placement = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED|COVER)\s*"
                       r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")

with open(def_path) as handle:
    in_components = False
    statement = ""
    for line in handle:
        stripped = line.strip()
        if not in_components:
            if stripped.startswith("DESIGN "):
                design = stripped.split()[1]
            elif stripped.startswith("UNITS DISTANCE MICRONS"):
                units_per_micron = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [float(value) / units_per_micron for value in re.findall(r"-?\d+", stripped)]
                die = db.DBox(min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif stripped.startswith("COMPONENTS"):
                in_components = True
            continue
        if stripped.startswith("END COMPONENTS"):
            break
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        match = placement.match(statement.strip())
        statement = ""
        if not match:
            unplaced += 1
            continue
        name, master, x, y, orient = match.groups()
        instances.append((name.replace("\\", ""), master,
                          float(x) / units_per_micron, float(y) / units_per_micron, orient))

if die is None:
    fail(f"no DIEAREA in {def_path}")
if not instances:
    fail(f"no placed instance in {def_path}")
unknown = sorted({master for _, master, _, _, _ in instances
                  if master not in masters or masters[master]["size"] is None})
if unknown:
    fail(f"masters without a LEF size in {lef_dir}: {' '.join(unknown[:10])}")

# ----------------------------------------------------------------------------
# Units and macros
# ----------------------------------------------------------------------------

# Units are told apart by the first part of the instance name. Cells that
# synthesis or the router renamed fall into the other cells.
UNITS = [
    ("ports",    "core ports",       0x4f8fff),
    ("bank",     "bank logic",       0xf28e2b),
    ("band",     "crossbar bands",   0x59c24f),
    ("lock",     "lock and waiters", 0xe8464a),
    ("ingress",  "dispatcher",       0x3fd0c8),
    ("egress",   "release unit",     0xc27ae6),
    ("regs",     "register block",   0xf5d94a),
    ("passthru", "pass-through",     0xff9db4),
    ("other",    "other cells",      0x505050),
]
PREFIX_UNITS = {
    "u_port":       "ports",
    "u_bank":       "bank",
    "u_band_north": "band",
    "u_band_south": "band",
    "u_lock":       "lock",
    "u_ingress":    "ingress",
    "u_egress":     "egress",
    "u_regs":       "regs",
    "u_passthru":   "passthru",
}
first_part = re.compile(r"[A-Za-z0-9_]+")


def unit_of(name):
    match = first_part.match(name)
    return PREFIX_UNITS.get(match.group(0), "other") if match else "other"


def macro_label(name):
    match = re.match(r"u_bank\[(\d+)\]", name)
    if match:
        return f"bank {match.group(1)}"
    if "next_ticket" in name:
        return "next ticket"
    if "now_serving" in name:
        return "now serving"
    return re.sub(r"\.u_macro$", "", name)


def footprint(x, y, orient, size):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


# A memory wrapper's clock gates sit beside its macro, u_macro.
memory_gate = re.compile(r"(.*)\.u_(?:clock|read|write)_gate\.")

# Macros apart, fill and taps left out
macros = []
gates = []
gated_macros = set()
cells = {key: [] for key, _, _ in UNITS}
for name, master, x, y, orient in instances:
    lef_class = masters[master]["class"]
    box = footprint(x, y, orient, masters[master]["size"])
    gate = memory_gate.match(name)
    if lef_class.startswith("BLOCK"):
        macros.append((name, box))
    elif show_gated and gate:
        gates.append((gate.group(1) + ".u_macro", name, box))
    elif lef_class not in ("CORE SPACER", "CORE WELLTAP") and not lef_class.startswith("ENDCAP"):
        cells[unit_of(name)].append(box)

# A gate of that name counts only where its wrapper holds a macro.
macro_names = {name for name, _ in macros}
for macro, name, box in gates:
    if macro in macro_names:
        gated_macros.add(macro)
    else:
        cells[unit_of(name)].append(box)
gates = [box for macro, _, box in gates if macro in macro_names]

drawn = sum(len(boxes) for boxes in cells.values())
if not macros:
    fail(f"no macro in {def_path}")
if not drawn:
    fail(f"no standard cell in {def_path}")
if show_gated:
    ungated = [name for name, _ in macros if name not in gated_macros]
    if not gated_macros or ungated:
        fail(f"gated=1, but {len(ungated)} macros have no clock gate of their own: {' '.join(ungated[:4])}")

# ----------------------------------------------------------------------------
# Scale and text
# ----------------------------------------------------------------------------

# Sizes in pixels of the written image. The README shows it at half width,
# where the label text is still about 15 pixels high.
IMAGE_WIDTH    = 1200
MARGIN         = 14
LABEL_HEIGHT   = 34
LEGEND_HEIGHT  = 26
CAPTION_HEIGHT = 22
HALO           = 3
scale = (IMAGE_WIDTH - 2 * MARGIN) / die.width()

# Drawn at the scale of another layout's picture, so that two outlines can be
# compared side by side, the image is as much narrower as the die.
scale_def = globals().get("scale_def", "")
if scale_def:
    if not os.path.isfile(scale_def):
        fail(f"no DEF at {scale_def}")
    units = None
    area = None
    with open(scale_def) as handle:
        for line in handle:
            if units is None:
                units = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            area = re.match(r"\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if area:
                break
    if not units or not area:
        fail(f"no UNITS or DIEAREA in {scale_def}")
    reference_width = (int(area.group(3)) - int(area.group(1))) / float(units.group(1))
    scale = (IMAGE_WIDTH - 2 * MARGIN) / reference_width
pixel = 1.0 / scale

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(design)
font = db.TextGenerator.default_generator()


def text_region(string, height):
    region = font.text(string, layout.dbu, height * pixel / font.dheight())
    return region.moved(-region.bbox().left, -region.bbox().bottom)


def put(region, x, y, upright=False):
    if upright:
        region = region.transformed(db.ICplxTrans(1.0, 90.0, False, 0, 0))
    box = region.bbox()
    return region.moved(round(x / layout.dbu) - box.left, round(y / layout.dbu) - box.bottom)


def extent(region):
    box = region.bbox()
    return box.width() * layout.dbu, box.height() * layout.dbu


# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# Layers later in the list are drawn over the earlier ones.
STYLES = [(key, colour, colour, False, 1) for key, _, colour in reversed(UNITS)] + [
    ("macro",   0x2c3340, 0xc8ccd4, False, 2),
    ("gated",   0x1d4f5c, 0x7fe3ec, False, 2),
    ("gate",    0xffffff, 0xffffff, False, 1),
    ("die",     0x000000, 0xc8ccd4, True,  2),
    ("halo",    0x000000, 0x000000, False, 1),
    ("text",    0xffffff, 0xffffff, False, 1),
    ("caption", 0xb8b8b8, 0xb8b8b8, False, 1),
]
layers = {key: layout.layer(number + 1, 0) for number, (key, *_) in enumerate(STYLES)}

# ----------------------------------------------------------------------------
# Die, cells and macros
# ----------------------------------------------------------------------------

# Every cell is drawn at least CELL_SIDE square, so that a unit reads as an
# area at this scale and not as a scatter of thin rows.
CELL_SIDE = 0.9
top.shapes(layers["die"]).insert(die)
for key, boxes in cells.items():
    shapes = top.shapes(layers[key])
    for box in boxes:
        shapes.insert(box.enlarged(db.DVector(max(0.0, CELL_SIDE - box.width()) / 2,
                                              max(0.0, CELL_SIDE - box.height()) / 2)))
for name, box in macros:
    top.shapes(layers["gated" if name in gated_macros else "macro"]).insert(box)

# Memory clock gates drawn large enough to be seen beside their macro
GATE_SIDE = 2.4
for box in gates:
    top.shapes(layers["gate"]).insert(box.enlarged(db.DVector(max(0.0, GATE_SIDE - box.width()) / 2,
                                                              max(0.0, GATE_SIDE - box.height()) / 2)))

# ----------------------------------------------------------------------------
# Legend
# ----------------------------------------------------------------------------

# Swatches in equal columns
swatch = LEGEND_HEIGHT * 0.8 * pixel
legend_units = UNITS + ([("gated", "macro, gated clock", None), ("gate", "macro clock gate", None)]
                        if show_gated else [])
entries = [(key, text_region(title, LEGEND_HEIGHT)) for key, title, _ in legend_units]
column = max(extent(region)[0] for _, region in entries) + swatch + 44 * pixel
columns = max(1, int(die.width() // column))
rows = -(-len(entries) // columns)
row = LEGEND_HEIGHT * 1.5 * pixel
legend_top = die.bottom - 20 * pixel
for number, (key, region) in enumerate(entries):
    left = die.left + (number % columns) * column
    bottom = legend_top - (number // columns + 1) * row
    top.shapes(layers[key]).insert(db.DBox(left, bottom, left + swatch, bottom + swatch))
    top.shapes(layers["text"]).insert(put(region, left + swatch + 12 * pixel, bottom))

# The caption names the DEF that the picture was drawn from.
caption = text_region(f"{design}, {os.path.basename(def_path)}, {die.width():.2f} x {die.height():.2f} um, "
                      f"{drawn} cells", CAPTION_HEIGHT)
caption_bottom = legend_top - rows * row - CAPTION_HEIGHT * 1.4 * pixel
top.shapes(layers["caption"]).insert(put(caption, die.left, caption_bottom))
legend = db.DBox(die.left - MARGIN * pixel, caption_bottom, die.right + MARGIN * pixel, legend_top)

# ----------------------------------------------------------------------------
# Macro labels
# ----------------------------------------------------------------------------

# A label goes inside its macro where it fits, lying or upright, else beside
# the macro on the first side where it covers no macro and no other label.
# A macro without room for its label stops the picture.
padding = 6 * pixel
gap = 8 * pixel
taken = [legend]
macro_boxes = [box for _, box in macros]


def places(box, width, height):
    centre = box.center()
    for upright in (False, True):
        across, along = (height, width) if upright else (width, height)
        if across + 2 * padding <= box.width() and along + 2 * padding <= box.height():
            yield upright, centre.x - across / 2, centre.y - along / 2, True
    for upright in (False, True):
        across, along = (height, width) if upright else (width, height)
        sides = [
            (centre.x - across / 2,       box.top + gap),
            (centre.x - across / 2,       box.bottom - gap - along),
            (box.right + gap,             centre.y - along / 2),
            (box.left - gap - across,     centre.y - along / 2),
        ]
        for x, y in sides:
            x = min(max(x, die.left + padding), die.right - padding - across)
            y = min(max(y, die.bottom + padding), die.top - padding - along)
            yield upright, x, y, False


def label_order(item):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", macro_label(item[0]))]


for name, box in sorted(macros, key=label_order):
    region = text_region(macro_label(name), LABEL_HEIGHT)
    width, height = extent(region)
    for upright, x, y, inside in places(box, width, height):
        across, along = (height, width) if upright else (width, height)
        area = db.DBox(x, y, x + across, y + along).enlarged(db.DVector(padding / 2, padding / 2))
        blocked = taken if inside else taken + macro_boxes
        if die.contains(area.p1) and die.contains(area.p2) and not any(area.overlaps(other) for other in blocked):
            break
    else:
        fail(f"no room for the label of {name}")
    text = put(region, x, y, upright)
    if not inside:
        top.shapes(layers["halo"]).insert(text.sized(round(HALO * pixel / layout.dbu)))
    top.shapes(layers["text"]).insert(text)
    taken.append(area)

# ----------------------------------------------------------------------------
# Image
# ----------------------------------------------------------------------------

# Black background, no grid
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for key, fill, frame, hollow, width in STYLES:
    properties = lay.LayerProperties()
    properties.source = f"{layout.get_info(layers[key]).layer}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 1 if hollow else 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

if os.path.exists(png):
    os.remove(png)
picture = db.DBox(die.left - MARGIN * pixel, caption_bottom - MARGIN * pixel,
                  die.right + MARGIN * pixel, die.top + MARGIN * pixel)
view.save_image_with_options(png, round(picture.width() * scale), round(picture.height() * scale), 0, 2, 0,
                             picture, False)
if not os.path.isfile(png):
    fail(f"no image written to {png}")

counts = ", ".join(f"{key} {len(cells[key])}" for key, _, _ in UNITS)
print(f"grade_picture: {drawn} cells ({counts}), {len(macros)} macros, {len(gated_macros)} gated, "
      f"{len(gates)} memory clock gates, {unplaced} unplaced, {png}")
