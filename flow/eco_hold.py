# other wires held while the nets that the repair touched are routed
# The router takes every regular net of a block as its own: on the repair of
# run r07e it drew the 3,106 touched nets by passing over the whole block as
# in a first routing, 43 minutes a pass, and did not finish. Here each
# routed net that the repair left alone, except those near a touched cell,
# is held for the length of the routing as special wiring of exactly its
# own shapes (segments as stripes, which the router does not extend, and
# vias), so that the router sees it as fixed metal and draws only the nets
# that are left regular. The held nets' global-route guides are dropped,
# since the router would check them against pins that it no longer routes.
#
# openroad -python flow/eco_hold.py hold: reads QE_ECO_EDIT, the touched
#   nets (QE_ECO_TOUCHED), the changed cells (QE_ECO_CELLS) and, where the
#   file exists, the pins that an earlier routing found without an access
#   point (QE_ECO_PINS, one instance/pin a line, from DRT-1231), and writes
#   QE_ECO_HELD and the held nets' names (QE_ECO_HELD_NETS). A touched net
#   that still has a wire loses it. For a round on a routed repair
#   (QE_ECO_GUIDES, the edited database before its first routing), each
#   net left to the router without global-route guides takes them from
#   that database.
# openroad -python flow/eco_hold.py release: reads QE_ECO_ROUTED_HELD,
#   removes the special wiring, so that each held net is regular again with
#   the wire that it had in QE_ECO_HELD, and writes QE_ECO_ROUTED. It fails
#   when a held net has lost its hold, when its wire differs from the one in
#   QE_ECO_HELD, or when a touched or freed net (QE_ECO_FREED) with two or
#   more pins has no wire.
# openroad -python flow/eco_hold.py zone: reads QE_ECO_EDIT (a released,
#   routed block) and the router's violation reports (QE_ECO_MARKERS),
#   keeps every net with a shape within QE_ECO_ZONE um of a violation
#   regular with its wire (their names in QE_ECO_FREED, with guides from
#   QE_ECO_GUIDES where they have none), holds the other routed nets as
#   above and writes QE_ECO_HELD and QE_ECO_HELD_NETS for a routing and a
#   release.
import os
import sys
import time

import odb
from openroad import Design, Tech

env = os.environ
start = time.time()


def log(text):
    print(f"eco hold: {text} ({time.time() - start:.0f} s)", flush=True)


def fail(text):
    log(text)
    sys.exit(1)


def names(path):
    with open(path) as stream:
        return {line.strip() for line in stream if line.strip()}


def terminals(net):
    return len(list(net.getITerms())) + len(list(net.getBTerms()))


def net_shapes(net, path_itr=odb.dbWirePathItr(), path=odb.dbWirePath(), path_shape=odb.dbWirePathShape()):
    """The shapes of a net's wire: (via or None, layer or None, box, via origin)."""
    shapes = []
    path_itr.begin(net.getWire())
    while path_itr.getNextPath(path):
        while path_itr.getNextShape(path_shape):
            shape = path_shape.shape
            box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            if shape.isVia():
                via = shape.getTechVia()
                if via is None:
                    via = shape.getVia()
                shapes.append((via, None, box, shape.getViaXY()))
            else:
                shapes.append((None, shape.getTechLayer(), box, None))
    return shapes


def find_inst(block, name):
    """An instance by its name as a file gives it, escaped or not."""
    return block.findInst(name) or block.findInst(name.replace("\\", ""))


def near_areas(areas, micron):
    """A test whether a box touches one of the areas (boxes in database
    units), through bins of 10 um."""
    size = 10 * micron
    bins = {}
    for area in areas:
        for i in range(area[0] // size, area[2] // size + 1):
            for j in range(area[1] // size, area[3] // size + 1):
                bins.setdefault((i, j), []).append(area)

    def near(box):
        x1, y1, x2, y2 = box
        for i in range(x1 // size, x2 // size + 1):
            for j in range(y1 // size, y2 // size + 1):
                for area in bins.get((i, j), ()):
                    if x1 <= area[2] and x2 >= area[0] and y1 <= area[3] and y2 >= area[1]:
                        return True
        return False

    return near


def near_cells(block, insts, room_um):
    """A test whether a box lies within room_um of one of the instances."""
    micron = block.getDbUnitsPerMicron()
    room = int(room_um * micron)
    areas = []
    for inst in insts:
        box = inst.getBBox()
        areas.append((box.xMin() - room, box.yMin() - room, box.xMax() + room, box.yMax() + room))
    return near_areas(areas, micron)


def low(via, layer):
    """Whether a shape lies on M1 or M2, where the pins are reached."""
    if via is not None:
        return via.getBottomLayer().getName() == "M1"
    return layer.getName() in ("M1", "M2")


def copy_guides(block, nets):
    """Global-route guides, from QE_ECO_GUIDES, for the named nets that have
    none (the held nets of an earlier round lost theirs)."""
    source_db = odb.dbDatabase.create()
    odb.read_db(source_db, env["QE_ECO_GUIDES"])
    source = source_db.getChip().getBlock()
    tech = block.getTech()
    copied = 0
    for name in nets:
        net = block.findNet(name)
        original = source.findNet(name)
        if net is None or list(net.getGuides()) or original is None:
            continue
        for guide in original.getGuides():
            via = guide.getViaLayer()
            made = odb.dbGuide.create(net, tech.findLayer(guide.getLayer().getName()),
                                      tech.findLayer(via.getName()) if via is not None else None,
                                      guide.getBox(), guide.isCongested())
            made.setIsConnectedToTerm(guide.isConnectedToTerm())
        copied += 1
    log(f"guides copied for {copied} nets from {env['QE_ECO_GUIDES']}")


def hold_net(net, shapes):
    """A net held as special wiring of exactly its own shapes, without
    guides; the number of shapes."""
    swire = odb.dbSWire.create(net, "ROUTED")
    for via, layer, (x1, y1, x2, y2), origin in shapes:
        if via is not None:
            odb.dbSBox.create(swire, via, origin[0], origin[1], "NONE")
        else:
            direction = odb.dbSBox.HORIZONTAL if x2 - x1 >= y2 - y1 else odb.dbSBox.VERTICAL
            odb.dbSBox.create(swire, layer, x1, y1, x2, y2, "STRIPE", direction)
    net.clearGuides()
    net.setSpecial()
    return len(shapes)


def write_held(block, held, free):
    """The held block written with the names of its held and free nets,
    its access points removed (see hold); their number."""
    points = list(block.getAccessPoints())
    for point in points:
        odb.dbAccessPoint.destroy(point)
    with open(env["QE_ECO_HELD_NETS"], "w") as stream:
        stream.write("".join(f"{name}\n" for name in held))
    with open(env["QE_ECO_FREED"], "w") as stream:
        stream.write("".join(f"{name}\n" for name in free))
    odb.write_db(block.getDb(), env["QE_ECO_HELD"])
    return len(points)


def violations(paths):
    """The router's violations from its reports: the nets and the box in
    um of each."""
    found = []
    nets = []
    for path in paths:
        with open(path) as stream:
            for line in stream:
                line = line.strip()
                if line.startswith("srcs:"):
                    nets = [item[4:].replace("\\", "") for item in line.split()[1:] if item.startswith("net:")]
                elif line.startswith("bbox ="):
                    numbers = line.replace("(", " ").replace(")", " ").replace(",", " ").replace("-", " ").split()
                    found.append((nets, tuple(float(numbers[index]) for index in (2, 3, 4, 5))))
                    nets = []
    return found


def zone(block):
    """A round on the violations of a routed block: every net with a shape
    within QE_ECO_ZONE um of a violation that the router's check reported
    (QE_ECO_MARKERS, a list of report files) stays regular with its wire,
    and every other routed net is held. The router then finds the
    violations between regular wires with every rule and redraws the nets
    at them inside its work areas, which the zone covers."""
    micron = block.getDbUnitsPerMicron()
    found = violations(env["QE_ECO_MARKERS"].split())
    if not found:
        fail(f"no violation in {env['QE_ECO_MARKERS']}")
    room = float(env.get("QE_ECO_ZONE", "2.0"))
    near = near_areas([(int((x1 - room) * micron), int((y1 - room) * micron),
                        int((x2 + room) * micron), int((y2 + room) * micron))
                       for _, (x1, y1, x2, y2) in found], micron)
    named = {name for nets, _ in found for name in nets}
    held = []
    kept = []
    count = 0
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        shapes = net_shapes(net)
        if net.getName() in named or any(near(box) for _, _, box, _ in shapes):
            kept.append(net.getName())
            continue
        count += hold_net(net, shapes)
        held.append(net.getName())
    copy_guides(block, kept)
    points = write_held(block, held, kept)
    log(f"{len(found)} violations, {len(kept)} nets within {room} um kept regular with their wires, "
        f"{len(held)} held ({count} shapes), {points} access points removed")


def hold(block):
    touched = names(env["QE_ECO_TOUCHED"])
    if not touched:
        log(f"{env['QE_ECO_TOUCHED']} names no net, so nothing is routed")
    # room around the new, moved and resized cells (QE_ECO_CELLS)
    # With every other net held, a repair buffer placed under another net's
    # M2 wire could only be reached through a short, so nets with a shape
    # on M1 or M2 within QE_ECO_ROOM um of such a cell stay free and are
    # drawn again.
    cells = []
    for name in sorted(names(env["QE_ECO_CELLS"])):
        inst = find_inst(block, name)
        if inst is None:
            fail(f"cell {name} of {env['QE_ECO_CELLS']} is not in the block")
        cells.append(inst)
    # pins without an access point
    # A detailed routing of r13's repair stopped in its third pass with
    # DRT-1231 on a pin of a free net (u_topk/beat_window[5]/SE) that kept its
    # wire. Each such pin's net is freed, and the nets around its cell too.
    pin_nets = set()
    pins = env.get("QE_ECO_PINS", "")
    if pins and os.path.exists(pins):
        for name in sorted(names(pins)):
            inst_name, _, term = name.rpartition("/")
            inst = find_inst(block, inst_name)
            iterm = inst.findITerm(term) if inst is not None else None
            if iterm is None:
                fail(f"pin {name} of {pins} is not in the block")
            cells.append(inst)
            if iterm.getNet() is not None:
                pin_nets.add(iterm.getNet().getName())
        log(f"{len(pin_nets)} nets of the pins in {pins} freed")
    # a round on the nets that a routing left with violations
    # Their cells join the changed cells, so that their neighbours are
    # free as well.
    for name in sorted(touched):
        net = block.findNet(name)
        if net is None:
            continue
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
        if env.get("QE_ECO_GUIDES"):
            cells.extend(iterm.getInst() for iterm in net.getITerms())
    near = near_cells(block, cells, float(env.get("QE_ECO_ROOM", "0.2")))
    held = []
    freed = []
    count = 0
    for net in block.getNets():
        if net.isSpecial() or net.getName() in touched or net.getWire() is None:
            continue
        shapes = net_shapes(net)
        if net.getName() in pin_nets or any(near(box) for via, layer, box, _ in shapes if low(via, layer)):
            # A free net that kept its wire lost its pins' access points in
            # the router's later passes (DRT-1231 above), so it is drawn
            # again from its global-route guides, which it keeps.
            odb.dbWire.destroy(net.getWire())
            freed.append(net.getName())
            continue
        count += hold_net(net, shapes)
        held.append(net.getName())
    if not held:
        fail("no net held")
    if env.get("QE_ECO_GUIDES"):
        copy_guides(block, [name for name in touched | set(freed)])
    # access points
    # The base routing left its access points in the database, shared by
    # the cells of each pattern, and the repair resized and moved some of
    # those cells. With them in place, the router's write of its own access
    # points ended in a segmentation fault (in dbITerm::setAccessPoint, at
    # the end of a routing of r13's repair that had reached 0 violations,
    # and again from pin_access alone on the same database); with them
    # removed, pin_access on that database wrote its points. The router
    # computes them again in any case.
    points = write_held(block, held, freed)
    log(f"{len(held)} nets held ({count} shapes), {len(freed)} freed near changed cells, wires removed, "
        f"{len(touched)} touched, {points} access points removed")


def encoding(wire):
    """A wire's encoding: each opcode with its data."""
    return [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]


def release(block):
    touched = names(env["QE_ECO_TOUCHED"])
    held = names(env["QE_ECO_HELD_NETS"])
    # The router's write of the routed block removes the regular wires of
    # special nets (r13's repair: all 127,122 held nets came back with
    # their special wiring alone), so each held net takes its wire again
    # from the held block, which has it unchanged. The wire is appended as
    # encoded (none of these wires names a pin, which would stop an append
    # from another block), and the encodings are compared. A copy drawn
    # path by path was tried first: Python cannot read a patch's offsets
    # from the decoder, and the 205,676 patches it drew at the origin
    # failed sign-off's check of the GDS against the database, while a
    # comparison of path shapes, which leaves out patches, passed.
    source_db = odb.dbDatabase.create()
    odb.read_db(source_db, env["QE_ECO_HELD"])
    source = source_db.getChip().getBlock()
    lost = []
    changed = []
    for name in held:
        net = block.findNet(name)
        original = source.findNet(name)
        if net is None or not net.isSpecial() or original is None or original.getWire() is None:
            lost.append(name)
            continue
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
        for swire in list(net.getSWires()):
            odb.dbSWire.destroy(swire)
        net.clearSpecial()
        wire = odb.dbWire.create(net)
        wire.append(original.getWire())
        if encoding(wire) != encoding(original.getWire()):
            changed.append(name)
    if lost:
        fail(f"{len(lost)} held nets lost their hold or are missing, first {sorted(lost)[:5]}")
    if changed:
        fail(f"{len(changed)} held nets whose wire differs from the held block's, first {sorted(changed)[:5]}")
    unrouted = []
    for name in touched | names(env["QE_ECO_FREED"]):
        net = block.findNet(name)
        if net is not None and terminals(net) > 1 and net.getWire() is None:
            unrouted.append(name)
    if unrouted:
        fail(f"{len(unrouted)} touched or freed nets without a wire, first {sorted(unrouted)[:5]}")
    odb.write_db(block.getDb(), env["QE_ECO_ROUTED"])
    log(f"{len(held)} nets released with their wires, {len(touched)} touched nets routed")


tech = Tech()
design = Design(tech)
if len(sys.argv) != 2 or sys.argv[1] not in ("hold", "release", "zone"):
    fail("usage: eco_hold.py hold|release|zone")
design.readDb(env["QE_ECO_ROUTED_HELD"] if sys.argv[1] == "release" else env["QE_ECO_EDIT"])
if sys.argv[1] == "hold":
    hold(design.getBlock())
elif sys.argv[1] == "zone":
    zone(design.getBlock())
else:
    release(design.getBlock())
