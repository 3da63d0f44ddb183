# Clock wire length by routing layer of a routed database, for the run
# records: every net of signal type CLOCK, each wire segment counted along
# its long side, vias left out.
#
#   DB=build/flow/pipit_top/results/asap7/pipit_top/base/6_final.odb \
#     openroad -python -no_init -exit scripts/clock_layers.py
import os
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["DB"])
block = db.getChip().getBlock()
if block is None:
    sys.exit("clock_layers.py: no block in %s" % os.environ["DB"])
dbu = block.getDbUnitsPerMicron()
lengths = {}
nets = 0
for net in block.getNets():
    if net.getSigType() != "CLOCK" or net.getWire() is None:
        continue
    nets += 1
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if shape.shape.isVia():
                continue
            box = shape.shape.getBox()
            layer = shape.shape.getTechLayer().getName()
            lengths[layer] = lengths.get(layer, 0) + max(box.dx(), box.dy()) / dbu
if not nets:
    sys.exit("clock_layers.py: no routed clock net in %s" % os.environ["DB"])
total = sum(lengths.values())
print("%d routed clock nets, %.0f um of wire" % (nets, total))
for layer in sorted(lengths):
    print("%-4s %9.0f um %5.1f%%" % (layer, lengths[layer], 100 * lengths[layer] / total))
