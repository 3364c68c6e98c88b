import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

# slide the second bank macro 2 um over the first
banks = sorted(inst.getName() for inst in block.getInsts() if inst.getMaster().isBlock() and "u_accum" in inst.getName())
first = block.findInst(banks[0])
second = block.findInst(banks[1])
second.setPlacementStatus("PLACED")
x, y = second.getLocation()
second.setLocation(first.getBBox().xMax() - 2 * block.getDbUnitsPerMicron(), y)
second.setPlacementStatus("FIRM")

odb.write_db(db, sys.argv[2])
