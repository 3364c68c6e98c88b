import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

port = block.findBTerm("res_valid")
box = port.getBPins()[0].getBoxes()[0]
corners = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
for pin in list(port.getBPins()):
    odb.dbBPin.destroy(pin)
pin = odb.dbBPin.create(port)
odb.dbBox.create(pin, db.getTech().findLayer("M3"), *corners)
pin.setPlacementStatus("PLACED")

odb.write_db(db, sys.argv[2])
