import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

for name in sorted(inst.getName() for inst in block.getInsts() if inst.getMaster().isBlock() and "u_accum" in inst.getName()):
    odb.dbInst.destroy(block.findInst(name))

odb.write_db(db, sys.argv[2])
