import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

# route one flop output net on M8
flop = block.findInst(sorted(inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))[0])
net = flop.findITerm("QN").getNet()
x, y = flop.getLocation()
wire = net.getWire() or odb.dbWire.create(net)
encoder = odb.dbWireEncoder()
encoder.begin(wire)
encoder.newPath(db.getTech().findLayer("M8"), "ROUTED")
encoder.addPoint(x, y)
encoder.addPoint(x + 2000, y)
encoder.end()

odb.write_db(db, sys.argv[2])
