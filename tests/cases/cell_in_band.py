import re
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

# the band's rows come from a wide blockage or from the bus fences
boxes = [blockage.getBBox() for blockage in block.getBlockages() if blockage.getInstance() is None]
boxes += [box for region in block.getRegions() if region.getName().startswith("bus") for box in region.getBoundaries()]
band = max(boxes, key=lambda box: box.getDX())
cells = sorted(inst.getName() for inst in block.getInsts()
               if inst.getMaster().getType() == "CORE" and not re.match(r"(TAP|FILL|DECAP|BUF|INV|ICG)", inst.getMaster().getName())
               and "u_bus_pipe" not in inst.getName())
cell = block.findInst(cells[0])
core = block.getCoreArea()
cell.setLocation((core.xMin() + core.xMax()) // 2, band.yMin() + 2 * 270)

odb.write_db(db, sys.argv[2])
