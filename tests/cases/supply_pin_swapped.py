import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

cell = block.findInst(sorted(inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("BUFx2"))[0])
cell.findITerm("VDD").connect(block.findNet("VSS"))

odb.write_db(db, sys.argv[2])
