# ============================================================================
# metal_picture.py : used spares and their nets over the layout
# ============================================================================
# Run as: klayout -zz -rd gds=GDS -rd def_path=DEF -rd spares=SPARES -rd png=PNG
#         -r flow/metal_picture.py

import re
import sys

import klayout.db as db
import klayout.lay as lay


# klayout exits with status 0 on SystemExit with a message, so a failure
# prints its message and exits with 1.
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Spares and nets of the change
# ----------------------------------------------------------------------------

# The spare table gives each used spare's instance and the nets on its pins.
# Nets that the change made start with eco_metal_, the others are nets of
# release 1.1 that the spares joined.
used = []
nets = {}
for line in open(spares):
    words = line.split()
    if not words or words[0] == "scan":
        continue
    used.append(words[1])
    for word in words[6:]:
        match = re.match(r"[A-Z0-9]+=(.+):[0-9.]+$", word)
        if not match:
            fail(f"metal_picture: unread spare entry '{word}'")
        name = match.group(1)
        nets[name] = "new" if name.startswith("eco_metal_") else "joined"
if not used:
    fail(f"metal_picture: no spare in {spares}")

# ----------------------------------------------------------------------------
# Routed segments and cell boxes from the DEF
# ----------------------------------------------------------------------------

units = 1000.0
cells = {}
segments = {name: [] for name in nets}
section = None
current = None
statement = ""
macro_sizes = {}

def points_of(text):
    """Centre lines of one net's routing, as lists of points in um."""
    paths = []
    for part in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", text)[1:]:
        path = []
        last = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
            if last is None and (x == "*" or y == "*"):
                continue
            px = last[0] if x == "*" else float(x) / units
            py = last[1] if y == "*" else float(y) / units
            last = (px, py)
            path.append(last)
        if len(path) > 1 and "RECT" not in part:
            paths.append(path)
    return paths

with open(def_path) as handle:
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            units = float(stripped.split()[3])
        elif stripped.startswith("COMPONENTS"):
            section = "components"
            continue
        elif stripped.startswith("NETS"):
            section = "nets"
            continue
        elif stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
            section = None
            continue
        if section is None:
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        text, statement = statement.strip(), ""
        if section == "components":
            match = re.match(r"-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
            if match and match.group(1) in used:
                cells[match.group(1)] = (float(match.group(3)) / units, float(match.group(4)) / units)
        else:
            match = re.match(r"-\s+(\S+)", text)
            if match and match.group(1) in segments:
                segments[match.group(1)] = points_of(text)

missing = [name for name in used if name not in cells]
if missing:
    fail(f"metal_picture: spares not in the DEF: {missing}")
unrouted = [name for name, paths in segments.items() if not paths]
if unrouted:
    fail(f"metal_picture: nets without routing in the DEF: {unrouted}")

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The signal metals in dim grey give the layout. The used spares are red
# squares, larger than the cells so that they show at this scale, the new
# nets red and the joined nets yellow.
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(gds)
view.clear_layers()
for layer in (30, 40, 50, 60, 70):
    node = lay.LayerProperties()
    node.source = f"{layer}/0@1"
    node.fill_color = 0x303030
    node.frame_color = 0x303030
    node.dither_pattern = 1
    node.transparent = True
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()

markers = []
for name, paths in segments.items():
    colour = 0xff3030 if nets[name] == "new" else 0xffe020
    for path in paths:
        marker = lay.Marker(view)
        marker.set(db.DPath([db.DPoint(x, y) for x, y in path], 0.6))
        marker.color = colour
        marker.line_width = 2
        marker.dither_pattern = 0
        markers.append(marker)
for name, (x, y) in cells.items():
    marker = lay.Marker(view)
    marker.set(db.DBox(x - 1.5, y - 1.5, x + 3.0, y + 3.0))
    marker.color = 0xff3030
    marker.line_width = 2
    marker.dither_pattern = 0
    markers.append(marker)

view.save_image(png, 900, 720)
print(f"picture: {len(cells)} spares, {sum(len(p) for p in segments.values())} wire paths of {len(segments)} nets, {png}")
