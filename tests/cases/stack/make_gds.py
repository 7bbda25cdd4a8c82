import sys

import klayout.db as kdb

# Kit GDS layers: M7 70/0, M8 80/0.
M7 = (70, 0)
M8 = (80, 0)


def write(path, layers):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("stack_case")
    for number, datatype in layers:
        top.shapes(layout.layer(number, datatype)).insert(kdb.Box(1000, 1000, 1544, 20000))
    layout.write(path)


write(sys.argv[1] + "/m7_strap.gds", [M7])
write(sys.argv[1] + "/m8_strap.gds", [M7, M8])
