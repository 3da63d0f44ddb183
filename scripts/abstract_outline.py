import os
import sys

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
# The reader looks for a relative path in the LEF's own folder.
config.lef_files = [os.path.abspath(tech)]
outline_layer = config.cell_outline_layer
layout = pya.Layout()
layout.read(lef, options)
cell = layout.cell(block)
if cell is None:
    sys.exit("abstract_outline.py: no macro %s in %s" % (block, lef))
shapes = [shape for index in layout.layer_indexes()
          if layout.get_info(index).name == outline_layer
          for shape in cell.shapes(index).each()]
if len(shapes) != 1:
    sys.exit("abstract_outline.py: %d outline shapes of %s" % (len(shapes), block))
polygon = shapes[0].polygon
corners = polygon.num_points()
print("abstract_outline.py: %s reads as %s" % (block, "an L" if corners == 6 else "%d corners" % corners))
print(polygon.to_dtype(layout.dbu))
if corners != 6:
    sys.exit(1)
