import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

fifo = sorted(inst.getName() for inst in block.getInsts() if inst.getMaster().isBlock() and "u_fifo" in inst.getName())
odb.dbInst.destroy(block.findInst(fifo[0]))

odb.write_db(db, sys.argv[2])
