import re
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()


def onward(net):
    # scan inputs and scan_out ports fed from this net, through buffers and inverters
    for port in net.getBTerms():
        if port.getName().startswith("scan_out"):
            yield port, port
    for term in net.getITerms():
        if term.getMTerm().getName() == "SI":
            yield term, term
        elif term.getMTerm().getName() == "A" and re.match(r"(BUF|HB|INV)", term.getInst().getMaster().getName()):
            for found, _ in onward(term.getInst().findITerm("Y").getNet()):
                yield found, term


# move a synchronizer's first stage from the middle of its chain to the end
names = {inst.getName().replace("\\", ""): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
first = next(inst for name, inst in sorted(names.items()) if re.search(r"[./]first(\[\d+\])?(\$.*)?$", name))
before = first.findITerm("SI").getNet()
after = next(found for found, _ in onward(first.findITerm("QN").getNet()) if isinstance(found, odb.dbITerm))
after.disconnect()
after.connect(before)

tail = after.getInst()
while True:
    found, hop = next(onward(tail.findITerm("QN").getNet()))
    if isinstance(found, odb.dbBTerm):
        break
    tail = found.getInst()
first.findITerm("SI").disconnect()
first.findITerm("SI").connect(tail.findITerm("QN").getNet())
hop.disconnect()
hop.connect(first.findITerm("QN").getNet())

odb.write_db(db, sys.argv[2])
