import re
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# rows at least 2 um below the bank macros, clear of any halo
bank_low = min(inst.getBBox().yMin() for inst in block.getInsts() if inst.getMaster().isBlock() and "u_accum" in inst.getName())
rows = sorted((row.getBBox() for row in block.getRows() if row.getBBox().yMax() <= bank_low - 2 * dbu),
              key=lambda box: (box.yMin(), box.xMin()))

# 500 um2 of lane cells, laid end to end along those rows
lane = sorted(inst.getName() for inst in block.getInsts()
              if inst.getName().startswith("g_lane") and inst.getMaster().getType() == "CORE"
              and not re.match(r"(TAP|FILL|DECAP)", inst.getMaster().getName()))
moved = 0.0
row = 0
x = rows[0].xMin()
for name in lane:
    if moved >= 500:
        break
    cell = block.findInst(name)
    width = cell.getMaster().getWidth()
    if x + width > rows[row].xMax():
        row += 1
        x = rows[row].xMin()
    cell.setLocation(x, rows[row].yMin())
    x += width
    moved += width * cell.getMaster().getHeight() / dbu ** 2

odb.write_db(db, sys.argv[2])
