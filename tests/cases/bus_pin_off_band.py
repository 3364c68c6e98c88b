import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

# put one bus input 30 um north of the middle of the bus pins, on its own layer
boxes = [port.getBPins()[0].getBoxes()[0] for port in block.getBTerms() if port.getName().startswith("bus_in")]
middle = sum((box.yMin() + box.yMax()) // 2 for box in boxes) // len(boxes)
port = block.findBTerm("bus_in[0]")
box = port.getBPins()[0].getBoxes()[0]
layer = box.getTechLayer()
height = box.yMax() - box.yMin()
low = middle + 30 * block.getDbUnitsPerMicron()
corners = (box.xMin(), low, box.xMax(), low + height)
for pin in list(port.getBPins()):
    odb.dbBPin.destroy(pin)
pin = odb.dbBPin.create(port)
odb.dbBox.create(pin, layer, *corners)
pin.setPlacementStatus("PLACED")

odb.write_db(db, sys.argv[2])
