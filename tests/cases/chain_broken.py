import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

# open the scan input of a flop in the middle of the list
scan = sorted(inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
block.findInst(scan[len(scan) // 3]).findITerm("SI").disconnect()

odb.write_db(db, sys.argv[2])
