import re
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

# park a cell 0.5 um west of a bank macro, inside any halo of a micron or more
macro = block.findInst(sorted(inst.getName() for inst in block.getInsts() if inst.getMaster().isBlock() and "u_accum" in inst.getName())[0])
cells = sorted(inst.getName() for inst in block.getInsts()
               if inst.getMaster().getType() == "CORE" and not re.match(r"(TAP|FILL|DECAP)", inst.getMaster().getName()))
cell = block.findInst(cells[0])
box = macro.getBBox()
cell.setLocation(box.xMin() - 500 - cell.getMaster().getWidth(), (box.yMin() + box.yMax()) // 2)

odb.write_db(db, sys.argv[2])
