#!/usr/bin/env python3
# =============================================================================
# vsp_top.antenna_long_wire.py : inverter input on a long Metal2 wire
# =============================================================================
# Usage: $PYTHON_EXE tests/cases/vsp_top.antenna_long_wire.py OUT.gds
# The inverter's gate (0.2418 um2) carries 90 um2 of Metal2 with no diode,
# a ratio of about 370 against the limit of 200. A diode beside the wire's
# far end joins it only on Metal3, so it must not count.

import os
import sys

import klayout.db as db

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
layout = db.Layout()
layout.read(kit)
top = layout.create_cell("vsp_top")

# Cells
inverter = layout.cell("sg13g2_inv_1")
diode = layout.cell("sg13g2_antennanp")
top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(0, 0)))
top.insert(db.DCellInstArray(diode.cell_index(), db.DTrans(310.0, 0)))

# Wire
metal1 = layout.layer(8, 0)
via1 = layout.layer(19, 0)
metal2 = layout.layer(10, 0)
via2 = layout.layer(29, 0)
metal3 = layout.layer(30, 0)
top.shapes(metal1).insert(db.DBox(0.31, 1.52, 0.625, 1.85))
top.shapes(via1).insert(db.DBox(0.375, 1.595, 0.565, 1.785))
top.shapes(metal2).insert(db.DBox(0.32, 1.54, 300.32, 1.84))
top.shapes(via2).insert(db.DBox(300.0, 1.595, 300.19, 1.785))
top.shapes(metal3).insert(db.DBox(299.9, 1.5, 311.0, 1.9))
top.shapes(via2).insert(db.DBox(310.65, 1.595, 310.84, 1.785))
top.shapes(metal2).insert(db.DBox(310.35, 1.5, 310.9, 2.0))
top.shapes(via1).insert(db.DBox(310.41, 1.595, 310.6, 1.785))

options = db.SaveLayoutOptions()
options.clear_cells()
options.add_cell(top.cell_index())
layout.write(sys.argv[1], options)
