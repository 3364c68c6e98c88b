import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

# drop the ground connection rule and leave one cell off VSS, as a buffer
# that placement adds is
for rule in list(block.getGlobalConnects()):
    if rule.getNet().getName() == "VSS":
        odb.dbGlobalConnect.destroy(rule)
cell = block.findInst(sorted(inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("BUFx2"))[0])
cell.findITerm("VSS").disconnect()

odb.write_db(db, sys.argv[2])
