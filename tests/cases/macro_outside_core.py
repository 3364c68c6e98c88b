import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

# push the west header macro 1 um past the west core edge
header = block.findInst(sorted(inst.getName() for inst in block.getInsts() if inst.getMaster().isBlock() and "u_fetch" in inst.getName())[0])
header.setPlacementStatus("PLACED")
x, y = header.getLocation()
header.setLocation(block.getCoreArea().xMin() - block.getDbUnitsPerMicron(), y)
header.setPlacementStatus("FIRM")

odb.write_db(db, sys.argv[2])
