import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

# drop one bank by 5 um, keeping its orientation
bank = block.findInst(sorted(inst.getName() for inst in block.getInsts() if inst.getMaster().isBlock() and "u_accum" in inst.getName())[0])
bank.setPlacementStatus("PLACED")
x, y = bank.getLocation()
bank.setLocation(x, y - 5 * block.getDbUnitsPerMicron())

odb.write_db(db, sys.argv[2])
