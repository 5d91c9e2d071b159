#!/usr/bin/env python3
"""Copy of a routed database with one net routed straight across an SRAM"""

import sys

import odb

source, target = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
macro = next(inst for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK")
box = macro.getBBox()
layer = db.getTech().findLayer("Metal5")

# Route a new net across the macro's middle on Metal5
net = odb.dbNet_create(block, "selftest_crossing")
wire = odb.dbWire_create(net)
encoder = odb.dbWireEncoder()
encoder.begin(wire)
encoder.newPath(layer, "ROUTED")
middle = (box.yMin() + box.yMax()) // 2
encoder.addPoint(box.xMin() - 1000, middle)
encoder.addPoint(box.xMax() + 1000, middle)
encoder.end()
odb.write_db(db, target)
print(f"plant crossing: selftest_crossing across {macro.getName()} written to {target}")
