import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

# mirror one bank in place, turning its pins away from its pair channel
bank = block.findInst(sorted(inst.getName() for inst in block.getInsts() if inst.getMaster().isBlock() and "u_accum" in inst.getName())[0])
bank.setPlacementStatus("PLACED")
x, y = bank.getBBox().xMin(), bank.getBBox().yMin()
bank.setOrient("R0" if bank.getOrient() == "MY" else "MY")
origin = bank.getLocation()
bank.setLocation(origin[0] + x - bank.getBBox().xMin(), origin[1] + y - bank.getBBox().yMin())

odb.write_db(db, sys.argv[2])
