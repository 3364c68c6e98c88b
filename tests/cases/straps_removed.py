import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

# drop every M9 shape of the ground net
for wire in block.findNet("VSS").getSWires():
    for box in list(wire.getWires()):
        if not box.isVia() and box.getTechLayer().getName() == "M9":
            odb.dbSBox.destroy(box)

odb.write_db(db, sys.argv[2])
