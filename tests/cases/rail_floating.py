import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

# remove the M2 to M3 vias of one rail of each supply in the middle of the
# core, so that the rail and its M1 partner float
for name in ("VDD", "VSS"):
    net = block.findNet(name)
    rails = sorted((box for wire in net.getSWires() for box in wire.getWires()
                    if not box.isVia() and box.getTechLayer().getName() == "M2"), key=lambda box: box.yMin())
    rail = rails[len(rails) // 2]
    for wire in net.getSWires():
        for box in list(wire.getWires()):
            if not box.isVia():
                continue
            via = box.getTechVia() or box.getBlockVia()
            if via.getName().startswith("VIA23") and rail.yMin() <= (box.yMin() + box.yMax()) // 2 <= rail.yMax():
                odb.dbSBox.destroy(box)

odb.write_db(db, sys.argv[2])
