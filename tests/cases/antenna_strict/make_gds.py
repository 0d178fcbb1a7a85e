#!/usr/bin/env python3
# two gates under a Metal2 plate, one with a diode that joins the net only on Metal3

import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2, VIA2, METAL3 = (1, 5, 6, 8, 19, 10, 29, 30)

layout = db.Layout()
layout.dbu = 0.001


def box(cell, layer, x1, y1, x2, y2):
    index = layout.layer(layer, 0)
    cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))


def gate_with_plate(cell):
    box(cell, ACTIV, 0.0, 0.0, 1.0, 1.0)
    box(cell, GATPOLY, 0.435, -0.5, 0.565, 2.0)
    box(cell, GATPOLY, 0.3, 1.5, 0.7, 2.0)
    box(cell, CONT, 0.42, 1.67, 0.58, 1.83)
    box(cell, METAL1, 0.3, 1.55, 0.7, 1.95)
    box(cell, VIA1, 0.405, 1.655, 0.595, 1.845)
    box(cell, METAL2, 0.0, 1.5, 10.0, 11.5)


top = layout.create_cell("antenna_strict")

no_diode = layout.create_cell("no_diode")
gate_with_plate(no_diode)

late_diode = layout.create_cell("late_diode")
gate_with_plate(late_diode)
box(late_diode, ACTIV, 12.0, 0.0, 12.5, 0.5)
box(late_diode, CONT, 12.17, 0.17, 12.33, 0.33)
box(late_diode, METAL1, 12.0, 0.0, 12.5, 0.5)
box(late_diode, VIA1, 12.155, 0.155, 12.345, 0.345)
box(late_diode, METAL2, 12.0, 0.0, 12.5, 0.5)
box(late_diode, VIA2, 12.155, 0.155, 12.345, 0.345)
box(late_diode, METAL3, 9.0, 0.0, 12.5, 2.5)
box(late_diode, VIA2, 9.255, 2.005, 9.445, 2.195)

top.insert(db.DCellInstArray(no_diode.cell_index(), db.DTrans(0.0, 0.0)))
top.insert(db.DCellInstArray(late_diode.cell_index(), db.DTrans(40.0, 0.0)))
layout.write(sys.argv[1] if len(sys.argv) > 1 else "antenna_strict.gds")
