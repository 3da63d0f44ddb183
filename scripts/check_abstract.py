import os
import re
import sys

import odb

failures = 0


def fail(message):
    global failures
    failures += 1
    print("FAIL " + message)


def passed(message):
    print("ok   " + message)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


# database
db = odb.dbDatabase.create()
db_path = os.environ["ABSTRACT_DB"]
if db_path.endswith(".def"):
    odb.read_lef(db, os.environ["ABSTRACT_TECH_LEF"])
    odb.read_def(db.getTech(), db_path)
else:
    odb.read_db(db, db_path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die_box = block.getDieArea()
die = (die_box.xMin(), die_box.yMin(), die_box.xMax(), die_box.yMax())
notches = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in
           (blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft())
           if box.xMax() == die[2] and box.yMax() == die[3]]
if len(notches) != 1:
    sys.exit("check_abstract.py: %d placement blockages at the die's northeast corner in %s, one expected"
             % (len(notches), db_path))
notch = notches[0]
outputs = sorted(bterm.getName() for bterm in block.getBTerms() if bterm.getName().startswith("out_"))


def um(value):
    return "%.3f" % (value / dbu)


def to_dbu(values):
    return tuple(round(float(value) * dbu) for value in values)


lef_path = os.environ["ABSTRACT_LEF"]
text = open(lef_path).read()

# size
size = re.search(r"^  SIZE ([\d.]+) BY ([\d.]+) ;$", text, re.M)
if size and to_dbu(size.groups()) == (die[2] - die[0], die[3] - die[1]):
    passed("size: the die's %s by %s um" % (um(die[2] - die[0]), um(die[3] - die[1])))
else:
    fail("size: %s, the die is %s by %s um" % (size.group(0).strip() if size else "none",
                                               um(die[2] - die[0]), um(die[3] - die[1])))

# obstructions
obs = re.search(r"^  OBS\n(.*?)^  END$", text, re.S | re.M)
layers = []
for line in (obs.group(1).splitlines() if obs else []):
    words = line.split()
    if words[:1] == ["LAYER"]:
        layers.append((words[1], []))
    elif words[:1] == ["RECT"] and layers:
        layers[-1][1].append(to_dbu(words[1:5]))
    elif words[:1] == ["POLYGON"]:
        fail("obstructions: a polygon on %s, which this check does not read" % (layers[-1][0] if layers else "no layer"))
covering = sorted({name for name, boxes in layers if name != "OVERLAP" for box in boxes if overlaps(box, notch)})
if not obs:
    fail("obstructions: no OBS section")
elif covering:
    fail("obstructions: the notch from (%s, %s) um is covered on %s" % (um(notch[0]), um(notch[1]), " ".join(covering)))
else:
    passed("obstructions: none of %d layers covers the notch from (%s, %s) um" % (
        len([name for name, _ in layers if name != "OVERLAP"]), um(notch[0]), um(notch[1])))

# footprint
footprint = [box for name, boxes in layers if name == "OVERLAP" for box in boxes]
inside = all(box[0] >= die[0] and box[1] >= die[1] and box[2] <= die[2] and box[3] <= die[3] for box in footprint)
disjoint = not any(overlaps(a, b) for index, a in enumerate(footprint) for b in footprint[index + 1:])
if not footprint:
    fail("footprint: no OVERLAP shapes")
elif not inside or not disjoint or any(overlaps(box, notch) for box in footprint) \
        or sum(area(box) for box in footprint) != area(die) - area(notch):
    fail("footprint: the OVERLAP shapes are not the die less the notch")
elif layers[-1][0] != "OVERLAP":
    fail("footprint: OVERLAP is not the last layer in OBS, so a technology without it loses the layers after it")
else:
    passed("footprint: the die less the notch in %d OVERLAP rectangles, last in OBS" % len(footprint))

# pins
pins = dict(re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M))
in_notch = []
short = []
for name, body in sorted(pins.items()):
    shapes = [to_dbu(values) for values in re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", body)]
    if any(overlaps(box, notch) for box in shapes):
        in_notch.append(name)
    if name.startswith("out_") and not any(
            box[2] == notch[0] and box[1] >= notch[1] and box[3] <= notch[3] for box in shapes):
        short.append((name, max((box[2] for box in shapes), default=0)))
missing = [name for name in outputs if name not in pins]
if in_notch:
    fail("pins: %d with a shape inside the notch, first %s" % (len(in_notch), in_notch[0]))
if missing or not outputs:
    fail("pins: %d of %d out_ pins of the database missing" % (len(missing), len(outputs)))
if short:
    fail("pins: %d out_ pins do not touch the notch's west edge at x %s um, first %s ending at x %s um" % (
        len(short), um(notch[0]), short[0][0], um(short[0][1])))
if not (in_notch or missing or short or not outputs):
    passed("pins: all %d out_ pins touch the notch's west edge at x %s um, no pin inside the notch" % (
        len(outputs), um(notch[0])))

if failures:
    print("%s: %d abstract checks failed" % (lef_path, failures))
    sys.exit(1)
print("%s: abstract checks passed" % lef_path)
