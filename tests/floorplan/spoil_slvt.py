#!/usr/bin/env python3
# Runs inside OpenROAD: openroad -python -exit tests/floorplan/spoil_slvt.py FINAL.odb SPOILED.odb
import odb, sys
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
lib_masters = {}
for lib in db.getLibs():
    for m in lib.getMasters():
        lib_masters[m.getName()] = m
swapped = 0
for inst in block.getInsts():
    name = inst.getMaster().getName()
    if name.endswith("_ASAP7_75t_R") and not name.startswith(("TAPCELL", "FILLER", "DECAP")):
        twin = lib_masters.get(name[:-1] + "SL")
        if twin is not None and inst.swapMaster(twin):
            swapped += 1
    if swapped >= 20000:
        break
print("swapped", swapped)
odb.write_db(db, sys.argv[2])
