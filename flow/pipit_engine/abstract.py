# The flow's abstract covers each layer with one rectangle from the pin edge
# to the last shape, so the top's routes beside the pins had no room: 127 of
# the 246 violations left after twelve rounds of T66's detailed route lay
# within 2 um of a pin edge, 88 of them shorts with that rectangle. On M4 to
# M6 the rectangle now starts at the core, and the routed engine's own shapes
# in the 2.16 um pin margin are written as they are, with their cuts on V3
# to V5. M1 to M3 keep the rectangle, since the pins turn down to M3 and M2
# in the margin.
#
# Each pin's own M4 wire along its track in the margin joins the pin's
# shape. As an obstruction it started 0.06 um inside the pin and left some
# pins with no access point (DRT-0073, cfg_flips[0] of T68's first run).
# Jogs to other tracks stay obstructions, since the macro placer aligns a
# pin's whole outline to the track grid (MPL-0005, ld_last).
#
# With ABSTRACT_BASE_LEF set (a respin), the result may lack some of the
# base's margin shapes but add none, and its pins must equal the base's
# (margin_compare.py); the base's abstract is then written unchanged.
import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.environ["PIPIT_ROOT"], "flow", "common"))
from wire_shapes import boxes  # noqa: E402
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from margin_compare import compare  # noqa: E402

METALS = ("M4", "M5", "M6")
CUTS = ("V3", "V4", "V5")
CUT_BAND = 500


def fail(message):
    sys.exit("abstract.py: " + message)


db = odb.dbDatabase.create()
odb.read_db(db, os.environ["ABSTRACT_DB"])
block = db.getChip().getBlock()
core = block.getCoreArea()
dbu = block.getDbUnitsPerMicron()

# pin margin
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.getTechLayer().getName() == "M4" and box.xMin() != 0:
                fail("pin %s is not on the west edge" % bterm.getName())

shapes = {layer: set() for layer in METALS + CUTS}
pin_shapes = {}
pin_of_net = {}
pin_track = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    pin_of_net[bterm.getNet().getName()] = bterm.getName()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.getTechLayer().getName() == "M4":
                pin_track[bterm.getName()] = (box.yMin(), box.yMax())
net_name = None


def keep(layer, box):
    limit = core.xMin() + (CUT_BAND if layer in CUTS else 0)
    if layer not in shapes or box[0] >= limit:
        return
    pin = pin_of_net.get(net_name)
    if layer == "M4" and pin_track.get(pin) == (box[1], box[3]):
        box = (box[0], box[1], min(box[2], core.xMin()), box[3])
        pin_shapes.setdefault(pin, set()).add(box)
    else:
        shapes[layer].add(box)


def keep_via(via, x, y):
    for box in via.getBoxes():
        keep(box.getTechLayer().getName(),
             (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))


for net in block.getNets():
    net_name = net.getName()
    wire = net.getWire()
    if wire:
        for item in boxes(wire):
            if isinstance(item[0], odb.dbTechLayer):
                keep(item[0].getName(), item[1:])
            else:
                keep_via(*item)
    net_name = None
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                keep_via(sbox.getTechVia() or sbox.getBlockVia(), *sbox.getViaXY())
            else:
                keep(sbox.getTechLayer().getName(), (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()))

for inst in block.getInsts():
    if inst.getBBox().xMin() < core.xMin():
        fail("cell %s lies in the pin margin" % inst.getName())


def number(value):
    return ("%.4f" % (value / dbu)).rstrip("0").rstrip(".")


def rect(box):
    return "     RECT  %s ;\n" % " ".join(number(value) for value in box)


def obs_section(text, path):
    match = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
    if not match:
        fail("no OBS section in %s" % path)
    layers = []
    for line in match.group(1).split("\n"):
        if re.fullmatch(r"    LAYER \S+ ;", line):
            layers.append([line.split()[1], []])
        elif re.fullmatch(r"     RECT(\s+[-\d.]+){4} ;", line) and layers:
            layers[-1][1].append(line)
        else:
            fail("unexpected OBS line in %s: %r" % (path, line))
    return match, layers


lef_path = os.environ["ABSTRACT_LEF"]
text = open(lef_path).read()
match, layers = obs_section(text, lef_path)
flow_rects = {name: rects for name, rects in layers}
for name in METALS:
    if len(flow_rects.get(name, [])) != 1:
        fail("%s has %d obstruction rectangles on %s, the flow writes one"
             % (lef_path, len(flow_rects.get(name, [])), name))
if any(name in CUTS for name in flow_rects):
    fail("%s has cut obstructions already" % lef_path)

lines = []
for name, rects in layers:
    if name not in METALS:
        lines.append("    LAYER %s ;\n%s\n" % (name, "\n".join(rects)))
for name in METALS + CUTS:
    body = []
    if name in METALS:
        x0, y0, x1, y1 = (round(float(value) * dbu) for value in flow_rects[name][0].split()[1:5])
        body.append(rect((max(x0, core.xMin()), y0, x1, y1)))
    body += [rect(box) for box in sorted(shapes[name])]
    if body:
        lines.append("    LAYER %s ;\n%s" % (name, "".join(body)))
obs = "\n  OBS\n" + "".join(lines).rstrip("\n") + "\n  END\n"
text = text[:match.start()] + obs + text[match.end():]

# pin stubs
for pin, boxes_of_pin in pin_shapes.items():
    port = re.search(r"\n  PIN %s\n.*?      LAYER M4 ;\n        RECT [^\n]*\n" % re.escape(pin), text, re.S)
    if not port:
        fail("pin %s has no M4 shape in %s" % (pin, lef_path))
    extra = "".join("        RECT  %s ;\n" % " ".join(number(value) for value in box) for box in sorted(boxes_of_pin))
    text = text[:port.end()] + extra + text[port.end():]

base_path = os.environ.get("ABSTRACT_BASE_LEF")
if base_path:
    base_text = open(base_path).read()
    problems, gone = compare(base_text, text)
    if problems:
        fail("the abstract adds to the base's in %s: %s" % (base_path, "; ".join(problems[:5])))
    print("abstract.py: %d of the base's obstruction rectangles are gone in the respin; "
          "the base's abstract stands" % gone, flush=True)
    text = base_text

open(lef_path, "w").write(text)
print("abstract.py: %s: pin margin shapes %s, pin stubs %d on %d pins" % (
    lef_path, ", ".join("%s %d" % (name, len(shapes[name])) for name in METALS + CUTS),
    sum(len(boxes_of_pin) for boxes_of_pin in pin_shapes.values()), len(pin_shapes)), flush=True)
