import argparse
import os
import re
import sys

import odb

# The outline snaps to whole sites and rows, and the netlist can move by a
# percent or two once the outline is frozen, so one point either way passes.
# Tie cells that the floorplan step adds count, taps do not.
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
ASPECT_RATIO = 1.2

# bus pins over 40 um, plus a tenth for snapping to tracks
BUS_WINDOW_UM = 44.0
SYNC_RESETS = ("u_core_rst_sync", "u_reg_rst_sync", "u_core_rst_seen_sync")
CHAINS = 16

# Nothing in the database marks where the lanes begin, so the strip for
# fetch and the unpacker is taken as the 22 rows (5.94 um) planned under the
# north row's keep-out.
STRIP_ROWS = 22

parser = argparse.ArgumentParser()
parser.add_argument("odb", nargs="?", default=os.environ.get("PLACED_ODB"))
parser.add_argument("--config", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "config.mk"))
parser.add_argument("--floorplan", help="floorplan database, 2_floorplan.odb beside the placed one by default")
parser.add_argument("--before-stitch", action="store_true")
args = parser.parse_args()

failures = 0


def report(name, ok, figure, text=""):
    global failures
    failures += not ok
    print(" ".join(part for part in ("PASS" if ok else "FAIL", name, str(figure), text) if part))


def finish():
    # swig reports the odb rectangles still held as leaks when the interpreter tears down, so leave at once
    sys.stdout.flush()
    os._exit(1 if failures else 0)


def sample(names, count=3):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more


def read_make(path, values, missing):
    for line in open(path):
        line = line.split("#", 1)[0]
        value_of = lambda ref: values.get(ref.group(1), ref.group(0))
        include = re.match(r"\s*-?include\s+(.*?)\s*$", line)
        if include:
            # an include path built from make functions is taken beside the file that includes it
            name = re.sub(r"\$[({]([A-Za-z0-9_]+)[)}]", value_of, include.group(1))
            if "$" in name:
                name = os.path.join(os.path.dirname(path), os.path.basename(name))
            if os.path.isfile(name):
                read_make(name, values, missing)
            else:
                missing.append(name)
            continue
        match = re.match(r"\s*(?:export\s+)?([A-Za-z0-9_]+)\s*(\?=|:=|\+=|=)\s*(.*?)\s*$", line)
        if not match:
            continue
        name, op, value = match.groups()
        value = re.sub(r"\$[({]([A-Za-z0-9_]+)[)}]", value_of, value)
        if op == "?=" and name in values:
            continue
        values[name] = (values[name] + " " + value).strip() if op == "+=" and name in values else value
    return values


def open_block(path):
    if not path or not os.path.isfile(path):
        return None
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock() if db.getChip() else None


def physical_only(master):
    return master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or re.match(r"(TAPCELL|FILLER|DECAP)", master.getName())


def overlaps(box, rect):
    return box[0] < rect[2] and rect[0] < box[2] and box[1] < rect[3] and rect[1] < box[3]


# inputs
block = open_block(args.odb)
if block is None:
    report("database", False, "missing", f"cannot read a placed database at {args.odb}")
    finish()
tech = block.getDb().getTech()
dbu = block.getDbUnitsPerMicron()
names = {inst: inst.getName().replace("\\", "") for inst in block.getInsts()}

flow = None
missing_includes = []
if os.path.isfile(args.config):
    flow = read_make(args.config, {}, missing_includes)
else:
    report("config", False, "missing", f"no flow settings at {args.config}")
if missing_includes:
    report("config", False, "incomplete", "cannot read the included " + sample(missing_includes))
platform = {}
if os.environ.get("FLOW_HOME"):
    platform_config = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "config.mk")
    if os.path.isfile(platform_config):
        platform = read_make(platform_config, {}, [])


def setting(name):
    if flow is None or missing_includes:
        return None, "flow settings missing or incomplete"
    value = flow.get(name, platform.get(name))
    if value is None:
        return None, f"{name} is not set"
    if "$" in value:
        return None, f"{name} = {value} cannot be parsed"
    return value, "" if name in flow else "platform default"


core = block.getCoreArea()
core_width = core.dx() / dbu
core_height = core.dy() / dbu
if core.dx() <= 0 or core.dy() <= 0:
    report("database", False, "unplaced", f"{args.odb} has no core area")
    finish()
die = block.getDieArea()
rows = list(block.getRows())
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts()
         if inst.getMaster().getType().startswith("CORE") and not physical_only(inst.getMaster())]

# utilization at the floorplan stage
floorplan_path = args.floorplan or os.path.join(os.path.dirname(os.path.abspath(args.odb)), "2_floorplan.odb")
floorplan = open_block(floorplan_path)
target, problem = setting("CORE_UTILIZATION")
if floorplan is None:
    report("utilization", False, "unknown", f"no floorplan database at {floorplan_path}")
else:
    micron = floorplan.getDbUnitsPerMicron()
    cell_area = 0.0
    macro_area = 0.0
    for inst in floorplan.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / micron ** 2
        if master.isBlock():
            macro_area += area
        elif not physical_only(master):
            cell_area += area
    outline = floorplan.getCoreArea()
    utilization = (cell_area + macro_area) / max(outline.dx() * outline.dy() / micron ** 2, 1e-9)
    ok = abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE
    text = f"cells {cell_area:.0f} um2 and macros {macro_area:.0f} um2 over the core at the floorplan stage"
    if (outline.dx(), outline.dy()) != (core.dx(), core.dy()):
        ok, text = False, f"{floorplan_path} has another core than {args.odb}"
    elif not ok:
        text += f", outside {100 * UTILIZATION:g} +/- {100 * UTILIZATION_TOLERANCE:g}"
    if target is not None and abs(float(target) - 100 * UTILIZATION) > 1e-6:
        ok, text = False, f"CORE_UTILIZATION is {target}, not {100 * UTILIZATION:g}"
    report("utilization", ok, f"{100 * utilization:.1f}%", text)

# outline shape
if not rows:
    report("aspect", False, "unknown", "the database has no rows")
else:
    site = rows[0].getSite()
    slack = 2 * site.getHeight() / dbu + 2 * ASPECT_RATIO * site.getWidth() / dbu
    ok = abs(core_height - ASPECT_RATIO * core_width) <= slack
    report("aspect", ok, f"{core_height / core_width:.3f}",
           f"core {core_width:.2f} um by {core_height:.2f} um" + ("" if ok else f", more than {slack:.2f} um off {ASPECT_RATIO}"))

# macro classes
headers = [inst for inst in macros if inst.getMaster().getName() == "fakeregfile_64x64"]
fifo = [inst for inst in macros if inst.getMaster().getName() == "fakeregfile_128x64" and "u_fifo" in inst.getName()]
banks = [inst for inst in macros if inst.getMaster().getName() == "fakeregfile_128x64" and "u_accum" in inst.getName()]
others = set(macros) - set(headers) - set(fifo) - set(banks)
ok = len(headers) == 2 and len(fifo) == 4 and len(banks) == 8 and not others
report("macro_count", ok, len(macros), f"{len(headers)} header, {len(fifo)} fifo, {len(banks)} bank"
       + (f", {len(others)} other ({sample(names[inst] for inst in others)})" if others else ""))

wrong = [f"{names[inst]} {inst.getOrient()}" for inst in macros if inst.getOrient() not in ("R0", "MY")]
report("macro_orientation", bool(macros) and not wrong, len(macros) - len(wrong), sample(wrong) if wrong else "R0 or MY")

# bus band: a placement blockage across the core, or else the rows between the bus pipeline's fences
band = None
band_source = "no placement blockage across half the core and no bus fence regions"
blockages = [blockage.getBBox() for blockage in block.getBlockages() if blockage.getInstance() is None]
widest = max(blockages, key=lambda box: box.getDX(), default=None)
fences = [box for region in block.getRegions() if region.getName().startswith("bus") for box in region.getBoundaries()]
if widest is not None and widest.getDX() >= core.dx() / 2:
    band = (core.xMin(), widest.yMin(), core.xMax(), widest.yMax())
    band_source = "blockage"
elif fences and len({(box.yMin(), box.yMax()) for box in fences}) == 1:
    band = (core.xMin(), fences[0].yMin(), core.xMax(), fences[0].yMax())
    band_source = "fences"
elif fences:
    band_source = "bus fence regions on different rows"

# macro rows
row_tolerance = rows[0].getSite().getHeight() if rows else 0
gaps = [core.yMax() - inst.getBBox().yMax() for inst in headers + fifo]
problems = [f"{names[inst]} {gap / dbu:.3f} um" for inst, gap in zip(headers + fifo, gaps) if not 0 <= gap < max(row_tolerance, 1)]
if headers and fifo and max(inst.getBBox().xMax() for inst in headers) > min(inst.getBBox().xMin() for inst in fifo):
    problems.append("header macros not west of the fifo")
report("north_row", bool(headers and fifo) and not problems, f"{max(gaps, default=0) / dbu:.3f}um",
       ("not flush with the north core edge: " + sample(problems)) if problems else "largest gap below the north core edge")

bank_rows = {inst.getBBox().yMin() for inst in banks}
if not banks:
    report("bank_row", False, "none", "no bank macros")
elif len(bank_rows) != 1:
    report("bank_row", False, f"{len(bank_rows)}rows", "banks are not on one row")
elif band is None:
    report("bank_row", False, "unknown", band_source)
else:
    clearance = band[1] - max(inst.getBBox().yMax() for inst in banks)
    report("bank_row", clearance >= 0, f"{clearance / dbu:.2f}um", "from the bank row up to the bus band")


def pin_edge(inst):
    boxes = [term.getBBox() for term in inst.getITerms() if term.getSigType() not in ("POWER", "GROUND")]
    box = inst.getBBox()
    reach = {"west": max(pin.xMax() for pin in boxes) - box.xMin(), "east": box.xMax() - min(pin.xMin() for pin in boxes),
             "south": max(pin.yMax() for pin in boxes) - box.yMin(), "north": box.yMax() - min(pin.yMin() for pin in boxes)}
    return min(reach, key=reach.get)


pair_problems = []
channels = []
for group in (headers, fifo, banks):
    members = sorted(group, key=lambda inst: inst.getBBox().xMin())
    if len(members) % 2:
        pair_problems.append(f"{len(members)} macros of {members[0].getMaster().getName()} cannot pair")
        continue
    for west, east in zip(members[0::2], members[1::2]):
        channel = east.getBBox().xMin() - west.getBBox().xMax()
        channels.append(channel)
        if pin_edge(west) != "east" or pin_edge(east) != "west" or channel <= 0:
            pair_problems.append(f"{names[west]} ({pin_edge(west)} pins) with {names[east]} ({pin_edge(east)} pins)")
report("macro_pairs", bool(channels) and not pair_problems, f"{min(channels, default=0) / dbu:.2f}um",
       ("pins not facing a shared channel: " + sample(pair_problems, 2)) if pair_problems else "narrowest pair channel")

# keep-outs
halo_x, problem_x = setting("MACRO_ROWS_HALO_X")
halo_y, problem_y = setting("MACRO_ROWS_HALO_Y")
placed = [cell for cell in cells if cell.getPlacementStatus() in ("PLACED", "LOCKED", "FIRM", "COVER")]
unplaced = f"{len(cells) - len(placed)} standard cells are not placed"
cell_boxes = {cell: (box.xMin(), box.yMin(), box.xMax(), box.yMax()) for cell in placed for box in [cell.getBBox()]}


def keepout(macro):
    box = macro.getBBox()
    margin = [int(float(halo_x) * dbu), int(float(halo_y) * dbu)] * 2
    if macro.getHalo() is not None:
        own = macro.getHalo()
        margin = [max(margin[0], own.xMin()), max(margin[1], own.yMin()), max(margin[2], own.xMax()), max(margin[3], own.yMax())]
    return (box.xMin() - margin[0], box.yMin() - margin[1], box.xMax() + margin[2], box.yMax() + margin[3])


if halo_x is None or halo_y is None:
    report("halo", False, "unknown", problem_x or problem_y)
elif len(placed) < len(cells):
    report("halo", False, "unknown", unplaced)
else:
    intruders = set()
    for box in map(keepout, macros):
        intruders.update(names[cell] for cell, cell_box in cell_boxes.items() if overlaps(cell_box, box))
    report("halo", bool(macros) and not intruders, len(intruders),
           sample(intruders) if intruders else f"cells within {halo_x} um by {halo_y} um of a macro" + (f" ({problem_x})" if problem_x else ""))


def touches_bus(net):
    return (any(port.getName().startswith("bus_") for port in net.getBTerms())
            or any("u_bus_pipe" in term.getInst().getName() for term in net.getITerms()))


def bus_related(inst, seen=None):
    # a buffer, inverter or gate counts when it reaches the bus pipeline along a chain of such cells
    if "u_bus_pipe" in inst.getName():
        return True
    if not re.match(r"(BUF|HB|INV|ICG|CKINV)", inst.getMaster().getName()):
        return False
    seen = seen or set()
    seen.add(inst.getId())
    for term in inst.getITerms():
        net = term.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        if touches_bus(net):
            return True
        neighbours = [other.getInst() for other in net.getITerms() if other.getInst().getId() not in seen]
        if len(neighbours) == 1 and bus_related(neighbours[0], seen):
            return True
    return False


if band is None:
    report("bus_band", False, "unknown", band_source)
elif len(placed) < len(cells):
    report("bus_band", False, "unknown", unplaced)
else:
    intruders = [names[cell] for cell, cell_box in cell_boxes.items() if overlaps(cell_box, band) and not bus_related(cell)]
    report("bus_band", not intruders, len(intruders),
           sample(intruders) if intruders else f"cells outside the bus pipeline in y {band[1] / dbu:.2f} to {band[3] / dbu:.2f} um ({band_source})")

# region density
def covered(rect, boxes):
    clipped = [(max(box[0], rect[0]), max(box[1], rect[1]), min(box[2], rect[2]), min(box[3], rect[3])) for box in boxes]
    clipped = [box for box in clipped if box[0] < box[2] and box[1] < box[3]]
    edges = sorted({y for box in clipped for y in (box[1], box[3])})
    area = 0
    for low, high in zip(edges, edges[1:]):
        reach = None
        for west, east in sorted((box[0], box[2]) for box in clipped if box[1] <= low and high <= box[3]):
            if reach is None or west > reach:
                area += (east - west) * (high - low)
                reach = east
            elif east > reach:
                area += (east - reach) * (high - low)
                reach = east
    return area


density_target, density_problem = setting("PLACE_DENSITY")
regions = []
region_problem = None
if density_target is None:
    region_problem = density_problem
elif halo_x is None or halo_y is None:
    region_problem = problem_x or problem_y
elif len(placed) < len(cells):
    region_problem = unplaced
elif not rows:
    region_problem = "the database has no rows"
elif not headers and not fifo:
    region_problem = "no header or fifo macros to find the north row by"
elif not banks:
    region_problem = "no bank macros to find the bank row by"
elif band is None:
    region_problem = band_source
else:
    row_height = rows[0].getSite().getHeight()
    row_floor = lambda y: core.yMin() + (y - core.yMin()) // row_height * row_height
    north_low = row_floor(min(keepout(macro)[1] for macro in headers + fifo))
    strip_low = north_low - STRIP_ROWS * row_height
    bank_low = row_floor(min(keepout(macro)[1] for macro in banks))

    # The bank row reaches up to the band, so any rows left between the
    # bank keep-out and the band are counted with the bank row.
    regions = [("north_row", north_low, core.yMax()), ("below_north", strip_low, north_low),
               ("middle", band[3], strip_low), ("bus_band", band[1], band[3]),
               ("bank_row", bank_low, band[1]), ("south_band", core.yMin(), bank_low)]
    empty = [name for name, low, high in regions if high <= low]
    if empty:
        region_problem = "no rows left for " + ", ".join(empty)

if region_problem:
    report("region_density", False, "unknown", region_problem)
else:
    # Tie cells count. Taps, fill and decaps are left out and are not taken off the rows.
    blocked = [keepout(macro) for macro in macros]
    blocked += [(box.xMin(), box.yMin(), box.xMax(), box.yMax())
                for blockage in block.getBlockages() if not blockage.isSoft() for box in [blockage.getBBox()]]
    for name, low, high in regions:
        free = 0
        for row in rows:
            box = row.getBBox()
            rect = (box.xMin(), max(box.yMin(), low), box.xMax(), min(box.yMax(), high))
            if rect[1] < rect[3]:
                free += (rect[2] - rect[0]) * (rect[3] - rect[1]) - covered(rect, blocked)
        cell_area = sum((box[2] - box[0]) * max(0, min(box[3], high) - max(box[1], low)) for box in cell_boxes.values())
        span = f"{name} y {low / dbu:.2f} to {high / dbu:.2f} um, cells {cell_area / dbu ** 2:.0f} um2 over {free / dbu ** 2:.0f} um2 free"
        if free <= 0:
            report("region_density", False, "unknown", span)
            continue
        density = cell_area / free
        ok = density <= float(density_target)
        report("region_density", ok, f"{100 * density:.1f}%",
               span + ("" if ok else f", above PLACE_DENSITY {density_target}") + (f" ({density_problem})" if density_problem else ""))

# pins
expected = [(r"axi_", "north"), (r"bus_in\b", "west"), (r"bus_out\b", "east"),
            (r"(reg_|res_|scan_|clk$|clk_reg$|rst_n$|rst_reg_n$)", "south")]
side_problems = []
layer_problems = []
bus_problems = []
bus_low = bus_high = None
pins = [port for port in block.getBTerms() if port.getSigType() not in ("POWER", "GROUND")]
for port in pins:
    name = port.getName()
    boxes = [box for pin in port.getBPins() if pin.getPlacementStatus() != "NONE" for box in pin.getBoxes()]
    want = next((side for pattern, side in expected if re.match(pattern, name)), None)
    if not boxes:
        side_problems.append(f"{name} unplaced")
        continue
    box = boxes[0]
    side = ("west" if box.xMin() <= die.xMin() else "east" if box.xMax() >= die.xMax()
            else "south" if box.yMin() <= die.yMin() else "north" if box.yMax() >= die.yMax() else "inside")
    layer = box.getTechLayer().getName()
    if want != side:
        side_problems.append(f"{name} {side}" + ("" if want else " (no side planned)"))
    if layer not in ("M4", "M5", "M6", "M7"):
        layer_problems.append(f"{name} {layer}")
    if name.startswith("bus_"):
        centre = (box.yMin() + box.yMax()) / 2
        bus_low = centre if bus_low is None else min(bus_low, centre)
        bus_high = centre if bus_high is None else max(bus_high, centre)
        if layer not in ("M4", "M6"):
            bus_problems.append(f"{name} {layer}")
        elif band is not None and abs(centre - (band[1] + band[3]) / 2) > BUS_WINDOW_UM / 2 * dbu:
            bus_problems.append(f"{name} {abs(centre - (band[1] + band[3]) / 2) / dbu:.1f} um off the band centre")
report("pin_sides", bool(pins) and not side_problems, len(pins) - len(side_problems), sample(side_problems) if side_problems else "pins on their planned edges")
report("pin_layers", bool(pins) and not layer_problems, len(pins) - len(layer_problems), sample(layer_problems) if layer_problems else "pins on M4 to M7")
if bus_low is None or band is None:
    report("bus_pins", False, "unknown", "no bus pins" if bus_low is None else band_source)
else:
    report("bus_pins", not bus_problems, f"{(bus_high - bus_low) / dbu:.1f}um",
           sample(bus_problems) if bus_problems else f"span of the bus pins, within {BUS_WINDOW_UM:g} um centred on the band")

# routing layers
top_name, problem = setting("MAX_ROUTING_LAYER")
bottom_name, problem_bottom = setting("MIN_ROUTING_LAYER")
if top_name is None or bottom_name is None:
    report("routing_layers", False, "unknown", problem or problem_bottom)
elif problem:
    report("routing_layers", False, top_name, "MAX_ROUTING_LAYER is not set in the flow settings")
else:
    top = tech.findLayer(top_name)
    bottom = tech.findLayer(bottom_name)
    high = set()
    routed = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        layers = {guide.getLayer() for guide in net.getGuides()}
        layers.update(box.getTechLayer() for wire in net.getSWires() for box in wire.getWires() if not box.isVia())
        if net.getWire() is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(net.getWire())
            opcode = decoder.next()
            while opcode != odb.dbWireDecoder.END_DECODE:
                if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                    layers.add(decoder.getLayer())
                elif opcode == odb.dbWireDecoder.TECH_VIA:
                    layers.add(decoder.getTechVia().getTopLayer())
                opcode = decoder.next()
        routed += bool(layers)
        if top is not None and any(layer.getRoutingLevel() > top.getRoutingLevel() for layer in layers):
            high.add(net.getName())
    ok = top_name == "M7" and bottom is not None and top is not None and 0 < bottom.getRoutingLevel() <= top.getRoutingLevel() and not high
    text = f"MIN_ROUTING_LAYER {bottom_name}" + (f" ({problem_bottom})" if problem_bottom else "") + ", " \
        + (f"{routed} signal nets with wires or route guides" if routed else "no signal routing yet")
    if top_name != "M7" or bottom is None or top is None:
        text = f"MAX_ROUTING_LAYER {top_name} and MIN_ROUTING_LAYER {bottom_name}, planned M7 at the top"
    elif high:
        text = "signal routing above M7 on " + sample(high)
    report("routing_layers", ok, top_name, text)

strap_layers = {}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for wire in net.getSWires():
            for box in wire.getWires():
                if not box.isVia():
                    strap_layers.setdefault(net.getSigType(), set()).add(box.getTechLayer().getName())
missing = [f"{kind} {layer}" for kind in ("POWER", "GROUND") for layer in ("M8", "M9") if layer not in strap_layers.get(kind, set())]
report("supply_straps", not missing, "M8,M9" if not missing else "missing", ("none on " + ", ".join(missing)) if missing else "both supplies strapped")

# scan flops
flops = [inst for inst in cells if re.match(r"(SDF|DFF|ASYNC_DFF|DHL|DLL)", inst.getMaster().getName())]
exempt = {inst for inst in flops if any(sync in names[inst] for sync in SYNC_RESETS)}
scan = [inst for inst in flops if inst.getMaster().getName().startswith("SDFH")]
scan_set = set(scan)
flop_set = set(flops)
plain = [names[inst] + " " + inst.getMaster().getName() for inst in flops if inst not in exempt and inst not in scan_set]
report("scan_flops", bool(scan) and not plain, f"{len(scan)}/{len(flops) - len(exempt)}",
       ("not scan flops: " + sample(plain)) if plain else f"{len(exempt)} reset synchronizer flops left out")

sources = {}


def source(net):
    # follow buffers, inverters and clock gates back to a port or a flop
    if net is None:
        return ("open", None)
    if net.getId() in sources:
        return sources[net.getId()]
    sources[net.getId()] = ("loop", None)
    found = ("open", None)
    for port in net.getBTerms():
        if port.getIoType() == "INPUT":
            found = ("port", port.getName())
    for term in net.getITerms():
        if term.isOutputSignal() or term.getIoType() == "OUTPUT":
            driver = term.getInst()
            master = driver.getMaster().getName()
            if re.match(r"(TIEHI|TIELO)", master):
                found = ("tie", None)
            elif re.match(r"(BUF|HB|INV|CKINV)", master):
                found = source(driver.findITerm("A").getNet())
            elif master.startswith("ICG"):
                found = source(driver.findITerm("CLK").getNet())
            elif driver in flop_set:
                found = ("flop", driver)
            else:
                found = ("logic", driver)
    sources[net.getId()] = found
    return found


gates = [inst for inst in cells if inst.getMaster().getName().startswith("ICG")]
stray = [names[inst] for inst in scan + gates if source(inst.findITerm("SE").getNet()) != ("port", "scan_en")]
report("scan_enable", bool(scan) and not stray, f"{len(scan) + len(gates) - len(stray)}/{len(scan) + len(gates)}",
       ("SE not driven from scan_en: " + sample(stray)) if stray else "scan flop and clock gate SE pins on scan_en")

# chains
# before stitching every SI is tied, open or looped back to its own flop's QN
previous = {inst: source(inst.findITerm("SI").getNet()) for inst in scan}
stitched = [inst for inst, (kind, node) in previous.items() if kind == "port" or (kind == "flop" and node != inst)]
if not scan:
    report("chains", False, "none", "no scan flops")
elif not stitched and args.before_stitch:
    report("chains", True, "not stitched at this stage")
elif not stitched:
    report("chains", False, "unstitched", f"SI of all {len(scan)} scan flops tied, open or on their own QN")
else:
    # qe_sync names its first stage first, and flattening keeps that name on the flop
    first_stages = {inst for inst in flops if re.search(r"[./]first(\[\d+\])?(\$.*)?$", names[inst])}
    owner = {}
    chain_problems = []
    lengths = []
    for chain in range(CHAINS):
        port = block.findBTerm(f"scan_out[{chain}]")
        kind, node = source(port.getNet()) if port is not None else ("open", None)
        if kind != "flop":
            chain_problems.append(f"scan_out[{chain}] driven by {kind}")
            continue
        if node in first_stages:
            chain_problems.append(f"chain {chain} ends on synchronizer stage {names[node]}")
        length = 0
        while kind == "flop" and node not in owner:
            owner[node] = chain
            length += 1
            clock = source(node.findITerm("CLK").getNet())
            if clock != ("port", "clk_reg" if chain == 0 else "clk"):
                chain_problems.append(f"chain {chain} holds {names[node]} on {clock[1] if clock[0] == 'port' else clock[0]}")
            kind, node = previous.get(node, ("logic", node))
        lengths.append(length)
        if kind == "flop" and owner[node] == chain:
            chain_problems.append(f"chain {chain} loops back to {names[node]}")
        elif kind == "flop":
            chain_problems.append(f"chain {chain} joins chain {owner[node]} at {names[node]}")
        elif (kind, node) != ("port", f"scan_in[{chain}]"):
            start = {"port": node, "open": "an open SI", "tie": "a tied SI", "loop": "a loop"}.get(kind, f"logic ({names.get(node, node)})")
            chain_problems.append(f"chain {chain} starts at {start}")
    if not first_stages:
        chain_problems.append("no qe_sync first stage found by name")
    loose = [names[inst] for inst in scan if inst not in owner]
    if loose:
        chain_problems.append(f"{len(loose)} scan flops in no chain ({sample(loose, 2)})")
    report("chains", not chain_problems, f"{len(lengths)}",
           "; ".join(chain_problems[:4]) if chain_problems else f"chains of {min(lengths)} to {max(lengths)} flops")

finish()
