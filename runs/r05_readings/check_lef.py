#!/usr/bin/env python3
# ============================================================================
# check_lef.py : judges the abstract facts against layout and tracks
# ============================================================================

import math
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from rst_table import rst_table  # noqa: E402

out_dir = os.environ.get("OUT_DIR", ".")
handoff_dir = os.environ.get("HANDOFF_DIR", "build/handoff")

# Edge layer pairs of the floorplan, and the supply layer
PLANNED_LAYERS = {"north": {"M5", "M7"}, "south": {"M5", "M7"},
                  "west": {"M4", "M6"}, "east": {"M4", "M6"}}
SUPPLY_LAYER = "M9"
TOLERANCE = 0.0005

rows = []
failures = 0


def item(name, finding, passed):
    global failures
    rows.append((name, finding, "pass" if passed else "FAIL"))
    if not passed:
        failures += 1
        print(f"FAIL {name}: {finding}")


def read_tsv(path):
    with open(path) as handle:
        return [line.rstrip("\n").split("\t") for line in handle
                if line.strip() and not line.startswith("#")]


try:
    lef = read_tsv(os.path.join(out_dir, "lef_facts.tsv"))
    layout = read_tsv(os.path.join(out_dir, "layout_facts.tsv"))
    with open(os.path.join(handoff_dir, "hlb_pin_order.txt")) as handle:
        order = [line.split() for line in handle if line.strip() and not line.startswith("#")]
except OSError as error:
    print(f"abstract: FAIL cannot run: {error}")
    sys.exit(1)

# ----------------------------------------------------------------------------
# Facts
# ----------------------------------------------------------------------------

messages = [fields[1] for fields in lef if fields[0] == "message"]
layer_types = {}
layer_directions = {}
layer_widths = {}
tracks = defaultdict(list)
size = None
pins = defaultdict(list)
pin_kinds = {}
obstructions = defaultdict(list)
for fields in lef:
    kind = fields[0]
    if kind == "layer":
        layer_types[fields[1]] = fields[2]
        layer_directions[fields[1]] = fields[3]
        layer_widths[fields[1]] = float(fields[4])
    elif kind == "track":
        options = dict(zip(fields[2::2], map(float, fields[3::2])))
        tracks[fields[1]].append(options)
    elif kind == "size":
        size = (float(fields[1]), float(fields[2]), fields[3], fields[4], fields[5])
    elif kind == "pin":
        pin_kinds[fields[1]] = (fields[2], fields[3])
        if len(fields) == 9:
            pins[fields[1]].append((fields[4], *map(float, fields[5:9])))
    elif kind == "obs":
        obstructions[fields[1]].append(tuple(map(float, fields[2:6])))

die = None
used = defaultdict(set)
for fields in layout:
    if fields[0] == "die":
        die = tuple(map(float, fields[1:5]))
    elif fields[0] == "used":
        used[fields[2]].add(fields[1])

declared = {fields[2]: (fields[0], fields[3]) for fields in order if len(fields) == 6}

# ----------------------------------------------------------------------------
# Load
# ----------------------------------------------------------------------------

master_found = size is not None
item("Load", f"macro hlb {'read' if master_found else 'missing'}, {len(messages)} warnings or errors"
     + (f" (first: {messages[0]})" if messages else ""), master_found and not messages)
if not master_found:
    print(rst_table(("Item", "Finding", "Result"), rows))
    sys.exit(1)

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

width, height, macro_class, origin_x, origin_y = size
if die is None:
    item("SIZE against outline", "no die area in the layout facts", False)
else:
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    same = (abs(width - die_width) < TOLERANCE and abs(height - die_height) < TOLERANCE
            and die[0] == 0 and die[1] == 0 and origin_x == "0" and origin_y == "0")
    item("SIZE against outline",
         f"SIZE {width:g} BY {height:g}, CLASS {macro_class}; die area of the final layout "
         f"({die[0]:g} {die[1]:g}) ({die[2]:g} {die[3]:g})", same)

# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------


def on_track(layer, centre_x, centre_y):
    vertical = layer_directions.get(layer) == "VERTICAL"
    value = centre_x if vertical else centre_y
    for entry in tracks.get(layer, []):
        offset = entry["-x_offset"] if vertical else entry["-y_offset"]
        pitch = entry["-x_pitch"] if vertical else entry["-y_pitch"]
        steps = (value - offset) / pitch
        if abs(steps - round(steps)) * pitch < TOLERANCE:
            return True
    return False


signal_pins = sorted(name for name, kind in pin_kinds.items() if kind[0] not in ("POWER", "GROUND"))
supply_pins = sorted(name for name, kind in pin_kinds.items() if kind[0] in ("POWER", "GROUND"))
problems = defaultdict(list)
layers_seen = defaultdict(int)
for name in signal_pins:
    shapes = pins.get(name, [])
    if not shapes:
        problems["no shape"].append(name)
        continue
    if name not in declared:
        problems["not in the pin order"].append(name)
        continue
    edge, declared_layer = declared[name]
    for layer, x_min, y_min, x_max, y_max in shapes:
        layers_seen[layer] += 1
        if layer != declared_layer:
            problems["not on the declared layer"].append(name)
        if layer not in PLANNED_LAYERS.get(edge, set()):
            problems["not on a layer of its edge"].append(name)
        if not on_track(layer, (x_min + x_max) / 2, (y_min + y_max) / 2):
            problems["off track"].append(name)
        across = (x_max - x_min) if layer_directions.get(layer) == "VERTICAL" else (y_max - y_min)
        if across + TOLERANCE < layer_widths.get(layer, math.inf):
            problems["narrower than the layer width"].append(name)
        touches = {"north": abs(y_max - height) < TOLERANCE, "south": abs(y_min) < TOLERANCE,
                   "west": abs(x_min) < TOLERANCE, "east": abs(x_max - width) < TOLERANCE}
        if not touches.get(edge, False):
            problems["not on its edge"].append(name)
missing = sorted(set(declared) - set(signal_pins))
if missing:
    problems["in the pin order but not in the abstract"].extend(missing)

item("Signal pins", f"{len(signal_pins)} pins, {sum(len(pins[name]) for name in signal_pins)} shapes, "
     f"{len(declared)} in the pin order", not missing and len(signal_pins) == len(declared))
layer_text = ", ".join(f"{count} on {layer}" for layer, count in sorted(layers_seen.items()))
item("Pin layers", f"{layer_text}; each on the layer that the pin order declares and on a layer "
     "of its edge (north and south M5 and M7, west and east M4 and M6)"
     if not (problems["not on the declared layer"] or problems["not on a layer of its edge"])
     else f"{layer_text}; {len(set(problems['not on the declared layer']))} off the declared layer "
          f"(first {problems['not on the declared layer'][:1]}), "
          f"{len(set(problems['not on a layer of its edge']))} off their edge's layers",
     not (problems["not on the declared layer"] or problems["not on a layer of its edge"]))
track_text = "; ".join(
    f"{layer} {'x' if layer_directions[layer] == 'VERTICAL' else 'y'} "
    f"{tracks[layer][0]['-x_offset' if layer_directions[layer] == 'VERTICAL' else '-y_offset']:g} + "
    f"n * {tracks[layer][0]['-x_pitch' if layer_directions[layer] == 'VERTICAL' else '-y_pitch']:g}"
    for layer in sorted(layers_seen) if tracks.get(layer))
off = sorted(set(problems["off track"]))
item("Pins on tracks", f"pin centre lines on the platform tracks ({track_text} um): "
     + (f"{len(off)} off track, first {off[:3]}" if off else "all on track"), not off)
narrow = sorted(set(problems["narrower than the layer width"]))
item("Pin width", "every pin at least its layer's width" if not narrow
     else f"{len(narrow)} narrower than the layer width, first {narrow[:3]}", not narrow)
edge_off = sorted(set(problems["not on its edge"]))
item("Pins on the edge", "every pin shape touches the outline on its edge" if not edge_off
     else f"{len(edge_off)} pins off their edge, first {edge_off[:3]}", not edge_off)
for key in ("no shape", "not in the pin order", "in the pin order but not in the abstract"):
    if problems[key]:
        item(f"Pins {key}", f"{len(problems[key])}, first {problems[key][:3]}", False)

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

obstruction_layers = sorted(obstructions, key=lambda name: list(layer_types).index(name)
                            if name in layer_types else -1)
wrong_type = [layer for layer in obstruction_layers if layer_types.get(layer) not in ("ROUTING", "CUT")]
unused = [layer for layer in obstruction_layers if layer not in used]
full = all(box == (0.0, 0.0, width, height) for boxes in obstructions.values() for box in boxes)
item("Obstruction layers", f"{' '.join(obstruction_layers)}"
     + (", each over the whole outline" if full else ", partial shapes"),
     obstruction_layers and not wrong_type and not unused)
if wrong_type:
    item("Obstruction layer types", f"not routing or cut: {' '.join(wrong_type)}", False)
if unused:
    item("Obstructions on unused layers", f"the layout draws nothing on {' '.join(unused)}", False)
layout_layers = sorted(layer for layer, sources in used.items()
                       if layer_types.get(layer) in ("ROUTING", "CUT") and sources - {"port"})
uncovered = [layer for layer in layout_layers if layer not in obstructions and layer != SUPPLY_LAYER]
item("Layout layers without obstruction", "none besides the supply pins on M9" if not uncovered
     else " ".join(uncovered), not uncovered)
implants = sorted(layer for layer, sources in used.items() if layer_types.get(layer) in ("IMPLANT", "MASTERSLICE"))
item("Implant and well layers", f"used by the cells ({' '.join(implants)}), none in the abstract"
     if not wrong_type else "in the abstract", not wrong_type)

# Pins of the router layers under the full obstruction of their own layer
covered = [name for name in signal_pins for layer, *box in pins.get(name, [])
           if any(obs[0] <= box[0] and obs[1] <= box[1] and obs[2] >= box[2] and obs[3] >= box[3]
                  for obs in obstructions.get(layer, []))]
rows.append(("Pins under obstruction", f"{len(covered)} of {len(signal_pins)} signal pins lie inside "
             "the obstruction of their own layer, so they are reached from outside the outline only",
             "note"))

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

expected_use = {"VDD": "POWER", "VSS": "GROUND"}
supply_text = []
supply_good = bool(supply_pins)
for name in supply_pins:
    kind, direction = pin_kinds[name]
    shapes = pins.get(name, [])
    layers = sorted({shape[0] for shape in shapes})
    supply_text.append(f"{name} USE {kind} {direction}, {len(shapes)} shapes on {' '.join(layers)}")
    if layers != [SUPPLY_LAYER] or expected_use.get(name) != kind:
        supply_good = False
if set(supply_pins) != set(expected_use):
    supply_good = False
signal_on_supply = [name for name in signal_pins if any(shape[0] == SUPPLY_LAYER for shape in pins.get(name, []))]
item("Supply pins", "; ".join(supply_text) or "none", supply_good)
item("Signal pins on M9", "none" if not signal_on_supply else " ".join(signal_on_supply[:5]),
     not signal_on_supply)

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

text = rst_table(("Item", "Finding", "Result"), rows)
with open(os.path.join(out_dir, "lef_table.rst"), "w") as handle:
    handle.write(text)
print(text)
print(f"abstract: {'FAIL' if failures else 'PASS'} ({len(rows)} items, {failures} failures)")
sys.exit(1 if failures else 0)
