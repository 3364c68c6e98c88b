import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

fifo = block.findInst(sorted(inst.getName() for inst in block.getInsts() if inst.getMaster().isBlock() and "u_fifo" in inst.getName())[0])
fifo.setPlacementStatus("PLACED")

odb.write_db(db, sys.argv[2])
