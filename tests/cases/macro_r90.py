import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

bank = block.findInst(sorted(inst.getName() for inst in block.getInsts() if inst.getMaster().isBlock() and "u_accum" in inst.getName())[0])
bank.setPlacementStatus("PLACED")
bank.setOrient("R90")

odb.write_db(db, sys.argv[2])
