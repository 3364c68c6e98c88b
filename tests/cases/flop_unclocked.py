import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

# move one scan flop's clock pin onto a net that nothing drives
flop = block.findInst(sorted(inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))[0])
flop.findITerm("CLK").connect(odb.dbNet.create(block, "floating_clock"))

odb.write_db(db, sys.argv[2])
