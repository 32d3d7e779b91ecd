#!/usr/bin/env python3
# Runs inside OpenROAD: openroad -python -exit tests/floorplan/spoil_outline.py FLOORPLAN.odb SPOILED.odb
import odb, sys
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
core = block.getCoreArea()
block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMin() + int(core.dy() * 0.8)))
print("core", block.getCoreArea().dx(), block.getCoreArea().dy())
odb.write_db(db, sys.argv[2])
