import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

# lift a bank macro by half the 48 nm M4 pitch, so its pins leave the tracks
bank = block.findInst(sorted(inst.getName() for inst in block.getInsts() if inst.getMaster().isBlock() and "u_accum" in inst.getName())[0])
bank.setPlacementStatus("PLACED")
x, y = bank.getLocation()
bank.setLocation(x, y + 24)
bank.setPlacementStatus("FIRM")

odb.write_db(db, sys.argv[2])
