import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

master = next(master for lib in db.getLibs() for master in lib.getMasters() if master.getName().startswith("TIELOx1"))
tie = odb.dbInst.create(block, master, "scan_en_tie_low")
tie.setLocation(block.getCoreArea().xMin(), block.getCoreArea().yMin())
tie.setPlacementStatus("PLACED")
low = odb.dbNet.create(block, "scan_en_tie_low_net")
tie.findITerm("L").connect(low)
flop = block.findInst(sorted(inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))[0])
flop.findITerm("SE").connect(low)

odb.write_db(db, sys.argv[2])
