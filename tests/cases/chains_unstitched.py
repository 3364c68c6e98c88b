import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

# loop every scan input back to its own flop's output, as the database stands before stitching
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("SDFH"):
        inst.findITerm("SI").disconnect()
        inst.findITerm("SI").connect(inst.findITerm("QN").getNet())

odb.write_db(db, sys.argv[2])
