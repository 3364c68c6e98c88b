import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

scan = sorted(inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH") and "u_bus_pipe" not in inst.getName())
old = block.findInst(scan[len(scan) // 2])
suffix = old.getMaster().getName().split("_", 1)[1]
new = odb.dbInst.create(block, db.findMaster("DFFHQNx1_" + suffix), old.getName() + "_plain")
for pin in ("CLK", "D", "QN"):
    net = old.findITerm(pin).getNet()
    if net is not None:
        new.findITerm(pin).connect(net)
new.setLocation(*old.getLocation())
new.setPlacementStatus("PLACED")
odb.dbInst.destroy(old)

odb.write_db(db, sys.argv[2])
