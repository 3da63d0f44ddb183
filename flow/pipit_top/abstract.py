# The flow's abstract obstructs each layer over the whole die, the notch
# included, so the parent could neither place the buffer manager in the notch
# nor reach the output pins on its west edge. Here every obstruction is cut
# to the L, and the L is given as the footprint on the OVERLAP layer, while
# SIZE stays the bounding box as LEF requires.
#
# The OVERLAP shapes go last in OBS. The kit's technology LEF has its OVERLAP
# layer commented out, and OpenROAD's reader then drops every OBS shape from
# the undefined layer on (ODB-0176), so a parent that reads the kit's
# technology keeps the routing obstructions and loses only the footprint.
import os
import re
import sys

import odb


def fail(message):
    sys.exit("abstract.py: " + message)


db = odb.dbDatabase.create()
db_path = os.environ["ABSTRACT_DB"]
if db_path.endswith(".def"):
    odb.read_lef(db, os.environ["ABSTRACT_TECH_LEF"])
    odb.read_def(db.getTech(), db_path)
else:
    odb.read_db(db, db_path)
block = db.getChip().getBlock()
die = block.getDieArea()
dbu = block.getDbUnitsPerMicron()

# notch
notches = []
for blockage in block.getBlockages():
    box = blockage.getBBox()
    if not blockage.isSoft() and box.xMax() == die.xMax() and box.yMax() == die.yMax():
        notches.append(box)
if len(notches) != 1:
    fail("%d placement blockages at the die's northeast corner, one expected" % len(notches))
notch = notches[0]
notch_x0, notch_y0 = notch.xMin(), notch.yMin()
footprint = [
    (die.xMin(), die.yMin(), die.xMax(), notch_y0),
    (die.xMin(), notch_y0, notch_x0, die.yMax()),
]


def to_dbu(values):
    return tuple(round(float(value) * dbu) for value in values)


def number(value):
    return ("%.4f" % (value / dbu)).rstrip("0").rstrip(".")


def rect(box):
    return "     RECT  %s ;\n" % " ".join(number(value) for value in box)


def clip(box, window):
    x0, y0 = max(box[0], window[0]), max(box[1], window[1])
    x1, y1 = min(box[2], window[2]), min(box[3], window[3])
    return (x0, y0, x1, y1) if x0 < x1 and y0 < y1 else None


def in_notch(box):
    return clip(box, (notch_x0, notch_y0, die.xMax(), die.yMax())) is not None


lef_path = os.environ["ABSTRACT_LEF"]
text = open(lef_path).read()

size = re.search(r"\n  SIZE ([\d.]+) BY ([\d.]+) ;\n", text)
if not size or to_dbu(size.groups()) != (die.dx(), die.dy()):
    fail("SIZE in %s is not the die's %s by %s um" % (lef_path, number(die.dx()), number(die.dy())))

# pins
out_pins = 0
for name, body in re.findall(r"^  PIN (\S+)\n(.*?)\n  END \1$", text, re.S | re.M):
    shapes = [to_dbu(values) for values in re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", body)]
    if "POLYGON" in body or not shapes:
        fail("pin %s has no shape or a polygon in %s" % (name, lef_path))
    inside = [box for box in shapes if in_notch(box)]
    if inside:
        fail("pin %s has a shape inside the notch at %s" % (name, " ".join(number(value) for value in inside[0])))
    if name.startswith("out_"):
        out_pins += 1
        if not any(box[2] == notch_x0 and box[1] >= notch_y0 for box in shapes):
            east = max(box[2] for box in shapes)
            fail("pin %s ends %s um short of the notch's west edge" % (name, number(notch_x0 - east)))
if out_pins == 0:
    fail("no out_ pin in %s" % lef_path)

# obstructions
match = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
if not match:
    fail("no OBS section in %s" % lef_path)
layers = []
for line in match.group(1).split("\n"):
    if re.fullmatch(r"    LAYER \S+ ;", line):
        layers.append((line.split()[1], []))
    elif re.fullmatch(r"     RECT(\s+[-\d.]+){4} ;", line) and layers:
        layers[-1][1].append(to_dbu(line.split()[1:5]))
    else:
        fail("unexpected OBS line in %s: %r" % (lef_path, line))
if any(name == "OVERLAP" for name, _ in layers):
    fail("%s has a footprint already" % lef_path)

lines = []
for name, boxes in layers:
    body = [rect(piece) for box in boxes for piece in (clip(box, part) for part in footprint) if piece]
    if body:
        lines.append("    LAYER %s ;\n%s" % (name, "".join(body)))
lines.append("    LAYER OVERLAP ;\n%s" % "".join(rect(part) for part in footprint))
text = text[:match.start()] + "\n  OBS\n" + "".join(lines) + "  END\n" + text[match.end():]

open(lef_path, "w").write(text)
print("abstract.py: %s: notch from (%s, %s) um free on %d layers, %d out_ pins on its west edge" % (
    lef_path, number(notch_x0), number(notch_y0), len(layers), out_pins), flush=True)
