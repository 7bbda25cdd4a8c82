import sys

import klayout.db as kdb

# Kit GDS layers: fin 2/0, Gate 7/0, Active 11/0, M1 19/0, M2 20/0, V1 21/0.
FIN = (2, 0)
GATE = (7, 0)
ACTIVE = (11, 0)
M1 = (19, 0)
M2 = (20, 0)
V1 = (21, 0)

CELL_SITES = [(0, 0), (1080, 0), (2160, 0), (3240, 0)]
VIA_SITES = [(500, 1000), (1580, 1000), (2660, 1000)]


def write(path, extra_wire=False, extra_via=False, moved_cell=False, wide_gate=False):
    layout = kdb.Layout()
    layout.dbu = 0.00025

    inverter = layout.create_cell("INVx1_case")
    inverter.shapes(layout.layer(*FIN)).insert(kdb.Box(0, 0, 1080, 40))
    inverter.shapes(layout.layer(*ACTIVE)).insert(kdb.Box(100, 200, 980, 900))
    inverter.shapes(layout.layer(*GATE)).insert(kdb.Box(500, 0, 580 + (40 if wide_gate else 0), 1080))
    inverter.shapes(layout.layer(*M1)).insert(kdb.Box(460, 300, 620, 1200))

    via = layout.create_cell("VIA12_case")
    via.shapes(layout.layer(*M1)).insert(kdb.Box(-40, -40, 40, 40))
    via.shapes(layout.layer(*V1)).insert(kdb.Box(-20, -20, 20, 20))
    via.shapes(layout.layer(*M2)).insert(kdb.Box(-60, -40, 60, 40))

    top = layout.create_cell("masks_case")
    for index, (x, y) in enumerate(CELL_SITES):
        if moved_cell and index == 2:
            x += 216
        top.insert(kdb.CellInstArray(inverter.cell_index(), kdb.Trans(x, y)))
    for x, y in VIA_SITES + ([(3740, 1000)] if extra_via else []):
        top.insert(kdb.CellInstArray(via.cell_index(), kdb.Trans(x, y)))
    top.shapes(layout.layer(*M2)).insert(kdb.Box(400, 960, 2800, 1040))
    if extra_wire:
        top.shapes(layout.layer(*M2)).insert(kdb.Box(2800, 960, 3800, 1040))
    layout.write(path)


folder = sys.argv[1]
write(folder + "/masks_base.gds")
write(folder + "/masks_metal.gds", extra_wire=True, extra_via=True)
write(folder + "/masks_moved_cell.gds", moved_cell=True)
write(folder + "/masks_cell_master.gds", wide_gate=True)
