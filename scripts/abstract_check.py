# ----------------------------------------------------------------------------
# abstract_check.py : abstract LEF against the routed layout
# ----------------------------------------------------------------------------
# Arguments: abstract LEF, the block's GDS, its routed DEF and the technology LEF. The DEF gives the
# outline, the M7 track grid and the ports; the GDS gives every drawn M7 and M9 shape.
import re
import sys

import klayout.db as db

RESERVED_LAYER = "M7"
RESERVED_PERIOD = 3
SUPPLY_LAYER = "M9"
GDS_LAYERS = {"M7": (70, 0), "M9": (90, 0)}
CLOCK_WINDOW = 2.0
# edge and layer of each port group, in the order of the specification's pin section
EDGES = [("det_", "west", "M4"), ("res_", "east", "M4"), ("", "south", "M5")]

abstract_path, gds_path, def_path, tech_path = sys.argv[1:5]
failures = []


def fail(text):
    failures.append(text)
    print("  FAIL " + text)


# ============================================================================
# Technology and routed DEF
# ============================================================================
tech = open(tech_path).read()
layer_text = re.search(r"^LAYER %s\b(.*?)^END %s" % (RESERVED_LAYER, RESERVED_LAYER), tech, re.S | re.M).group(1)
track_width = float(re.search(r"^\s*WIDTH ([\d.]+)", layer_text, re.M).group(1))
track_spacing = float(re.search(r"^\s*SPACING ([\d.]+)", layer_text, re.M).group(1))

def_units = None
die = None
tracks = None
def_pins = {}
with open(def_path) as handle:
    pin = None
    in_pins = False
    for line in handle:
        if def_units is None and line.startswith("UNITS DISTANCE MICRONS"):
            def_units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[2] / def_units, numbers[3] / def_units)
        elif line.startswith("TRACKS X") and line.split()[-2] == RESERVED_LAYER:
            words = line.split()
            tracks = (int(words[2]) / def_units, int(words[4]), int(words[6]) / def_units)
        elif line.startswith("PINS"):
            in_pins = True
        elif line.startswith("END PINS"):
            break
        elif in_pins:
            match = re.match(r"\s*- (\S+) .*?\+ USE (\w+)", line)
            if match:
                pin = match.group(1)
                def_pins.setdefault(pin, {"use": match.group(2), "layers": set()})
            for layer in re.findall(r"\+ LAYER (\S+)", line):
                def_pins[pin]["layers"].add(layer)

if def_units is None or die is None or tracks is None or not def_pins:
    sys.exit("abstract check: no units, die area, %s tracks or pins in %s" % (RESERVED_LAYER, def_path))

# ============================================================================
# Abstract
# ============================================================================
lef_size = None
lef_pins = {}
obstructions = {RESERVED_LAYER: [], SUPPLY_LAYER: []}
with open(abstract_path) as handle:
    section = None
    pin = None
    layer = None
    macros = 0
    for line in handle:
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key == "RECT":
            rect = tuple(float(value) for value in words[1:5])
            if section == "pin":
                lef_pins[pin]["shapes"].append((layer, rect))
            elif section == "obs" and layer in obstructions:
                obstructions[layer].append(rect)
        elif key == "LAYER":
            layer = words[1]
        elif key == "MACRO":
            macros += 1
        elif key == "SIZE":
            lef_size = (float(words[1]), float(words[3]))
        elif key == "PIN":
            section, pin = "pin", words[1]
            lef_pins[pin] = {"use": None, "shapes": []}
        elif key == "USE" and section == "pin":
            lef_pins[pin]["use"] = words[1]
        elif key == "OBS":
            section = "obs"
        elif key == "END" and len(words) > 1 and words[1] == pin:
            section = None

if macros != 1 or lef_size is None:
    sys.exit("abstract check: %d macros in %s, size %s" % (macros, abstract_path, lef_size))
print("abstract check: %s, %.3f x %.3f um, %d pins, %d %s obstructions" %
      (abstract_path, lef_size[0], lef_size[1], len(lef_pins), len(obstructions[RESERVED_LAYER]), RESERVED_LAYER))

if abs(lef_size[0] - die[0]) > 1e-3 or abs(lef_size[1] - die[1]) > 1e-3:
    fail("size %.3f x %.3f against the die %.3f x %.3f" % (lef_size + die))

# ============================================================================
# Layout shapes
# ============================================================================
options = db.LoadLayoutOptions()
layer_map = db.LayerMap()
for index, name in enumerate(GDS_LAYERS):
    layer_map.map(db.LayerInfo(*GDS_LAYERS[name]), index)
options.set_layer_map(layer_map, False)
layout = db.Layout()
layout.read(gds_path, options)
top = layout.top_cell()
dbu = layout.dbu
drawn = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    for name, number in GDS_LAYERS.items():
        if (info.layer, info.datatype) == number:
            drawn[name] = db.Region(top.begin_shapes_rec(index)).merged()
for name in GDS_LAYERS:
    if name not in drawn or drawn[name].is_empty():
        sys.exit("abstract check: no %s shapes in %s" % (name, gds_path))


def region(rects):
    result = db.Region()
    for x1, y1, x2, y2 in rects:
        result.insert(db.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu)))
    return result.merged()


def show(shapes, count=5):
    for polygon in list(shapes.each())[:count]:
        box = polygon.bbox()
        print("    at %.3f %.3f %.3f %.3f" % (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))


# ============================================================================
# Reserved M7 tracks free, every other M7 shape blocked
# ============================================================================
start, count, step = tracks
reserved = [start + index * step for index in range(0, count, RESERVED_PERIOD)]
bands = region([(x - track_width / 2, 0.0, x + track_width / 2, die[1]) for x in reserved])
abstract_m7 = region(obstructions[RESERVED_LAYER] +
                     [rect for entry in lef_pins.values() for layer, rect in entry["shapes"] if layer == RESERVED_LAYER])

on_tracks = abstract_m7 & bands
print("  %d reserved %s tracks of %d, from %.3f um at %.3f um" % (len(reserved), RESERVED_LAYER, count,
                                                                   start, step * RESERVED_PERIOD))
if not on_tracks.is_empty():
    fail("%d abstract %s shapes on reserved tracks" % (on_tracks.count(), RESERVED_LAYER))
    show(on_tracks)

# a minimum-width wire of the chip on a reserved track must keep the layer's spacing to the block
crowding = abstract_m7.sized(round(track_spacing / dbu) - 1) & bands
if on_tracks.is_empty() and not crowding.is_empty():
    fail("%d abstract %s shapes closer than %.3f um to reserved tracks" % (crowding.count(), RESERVED_LAYER,
                                                                        track_spacing))
    show(crowding)

uncovered = drawn[RESERVED_LAYER] - abstract_m7
print("  %d drawn %s shapes, %d not blocked in the abstract" % (drawn[RESERVED_LAYER].count(), RESERVED_LAYER,
                                                               uncovered.count()))
if not uncovered.is_empty():
    fail("%d drawn %s shapes missing from the abstract" % (uncovered.count(), RESERVED_LAYER))
    show(uncovered)

# ============================================================================
# Supply pins
# ============================================================================
supplies = {"VDD": "POWER", "VSS": "GROUND"}
supply_rects = []
for name, use in supplies.items():
    entry = lef_pins.get(name)
    if entry is None or entry["use"] != use:
        fail("no %s pin of use %s" % (name, use))
        continue
    layers = {layer for layer, rect in entry["shapes"]}
    if layers != {SUPPLY_LAYER}:
        fail("%s pin on %s, not on %s alone" % (name, " ".join(sorted(layers)) or "no layer", SUPPLY_LAYER))
    supply_rects += [rect for layer, rect in entry["shapes"] if layer == SUPPLY_LAYER]
    print("  %s: %d %s straps" % (name, len(entry["shapes"]), SUPPLY_LAYER))
others = [name for name, entry in lef_pins.items() if entry["use"] in ("POWER", "GROUND") and name not in supplies]
if others:
    fail("further supply pins %s" % " ".join(others))
unpinned = drawn[SUPPLY_LAYER] - region(supply_rects)
if not unpinned.is_empty():
    fail("%d drawn %s shapes outside the supply pins" % (unpinned.count(), SUPPLY_LAYER))
    show(unpinned)

# ============================================================================
# Signal pins: edge, layer and order
# ============================================================================
signals = {name for name, entry in def_pins.items() if entry["use"] not in ("POWER", "GROUND")}
lef_signals = {name for name in lef_pins if name not in supplies}
for name in sorted(signals - lef_signals):
    fail("port %s has no pin in the abstract" % name)
for name in sorted(lef_signals - signals):
    fail("pin %s is no port of the layout" % name)


def edge_of(rect):
    x1, y1, x2, y2 = rect
    edges = []
    if abs(x1) < 1e-6:
        edges.append("west")
    if abs(x2 - die[0]) < 1e-6:
        edges.append("east")
    if abs(y1) < 1e-6:
        edges.append("south")
    if abs(y2 - die[1]) < 1e-6:
        edges.append("north")
    return edges


centers = {}
for name in sorted(signals & lef_signals):
    shapes = lef_pins[name]["shapes"]
    prefix, edge, layer = next(rule for rule in EDGES if name.startswith(rule[0]))
    if len(shapes) != 1:
        fail("pin %s has %d shapes" % (name, len(shapes)))
        continue
    shape_layer, rect = shapes[0]
    if shape_layer != layer or def_pins[name]["layers"] != {layer}:
        fail("pin %s on %s (layout %s), not %s" % (name, shape_layer, " ".join(def_pins[name]["layers"]), layer))
    if edge_of(rect) != [edge]:
        fail("pin %s on the %s edge, not the %s" % (name, " and ".join(edge_of(rect)) or "no", edge))
    centers[name] = ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)

if "clk" in centers:
    offset = centers["clk"][0] - die[0] / 2
    print("  clk %.3f um from the center of the south edge" % offset)
    if abs(offset) > CLOCK_WINDOW:
        fail("clk %.3f um from the center" % offset)
    west_rings = [name for name in centers if name.startswith("ring_") and centers[name][0] <= centers["clk"][0]]
    if west_rings:
        fail("ring ports west of clk: %s" % " ".join(sorted(west_rings)))


def bit_order(bus, axis):
    bits = sorted((int(re.search(r"\[(\d+)\]", name).group(1)), centers[name][axis])
                  for name in centers if name.startswith(bus + "["))
    steps = [b[1] - a[1] for a, b in zip(bits, bits[1:])]
    return len(bits), all(step > 0 for step in steps) or all(step < 0 for step in steps)


bits, ordered = bit_order("det_data", 1)
print("  det_data: %d pins, %s" % (bits, "in bit order" if ordered else "out of bit order"))
if not bits or not ordered:
    fail("det_data pins not in bit order along the west edge")

for prefix, edge, layer in EDGES:
    count = sum(1 for name in centers if next(rule for rule in EDGES if name.startswith(rule[0]))[1] == edge)
    print("  %s edge: %d pins on %s" % (edge, count, layer))

if failures:
    print("ABSTRACT CHECK FAIL (%d)" % len(failures))
    sys.exit(1)
print("ABSTRACT CHECK PASS")
