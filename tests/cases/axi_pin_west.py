import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
die = block.getDieArea()

port = block.findBTerm("axi_arvalid")
for pin in list(port.getBPins()):
    odb.dbBPin.destroy(pin)
pin = odb.dbBPin.create(port)
middle = (die.yMin() + die.yMax()) // 2
odb.dbBox.create(pin, db.getTech().findLayer("M4"), die.xMin(), middle, die.xMin() + 100, middle + 24)
pin.setPlacementStatus("PLACED")

odb.write_db(db, sys.argv[2])
