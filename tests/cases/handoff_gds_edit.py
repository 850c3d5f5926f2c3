import sys

import pya

arguments = globals()
layout = pya.Layout()
layout.read(arguments["input"])
cell = layout.cell("lookup_partition")
if cell is None:
    print("bad case: no lookup_partition in the input")
    sys.exit(1)

# ONE SHAPE LESS
# The first shape of the partition's own layers is erased, which leaves every instance in place.
for index in layout.layer_indexes():
    shapes = cell.shapes(index)
    if shapes.size():
        shapes.erase(next(iter(shapes.each())))
        break
else:
    print("bad case: lookup_partition has no shape of its own")
    sys.exit(1)
layout.write(arguments["output"])
