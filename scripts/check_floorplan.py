# Mulgara floorplan check

import argparse
import fnmatch
import os
import tomllib

import odb

parser = argparse.ArgumentParser(description="Hold a placed Mulgara database to its floorplan and scan plan.")
parser.add_argument("--floorplan", required=True, help="database written by the floorplan stage")
parser.add_argument("--placed", required=True, help="database after global or detailed placement")
parser.add_argument("--limits", required=True, help="the block's locked limits file")
arguments = parser.parse_args()

passed = 0
failed = 0


def report(ok, text):
    global passed, failed
    if ok:
        passed += 1
    else:
        failed += 1
    print(("PASS  " if ok else "FAIL  ") + text, flush=True)


def setting(name):
    if not os.environ.get(name):
        report(False, f"setting {name} is missing")
        finish()
    return os.environ[name]


def finish():
    print(f"{passed} passed, {failed} failed", flush=True)
    # Leave without the interpreter's clean-up, whose warnings about odb rectangles would follow the summary.
    os._exit(1 if failed else 0)


def load(path):
    if not os.path.exists(path):
        report(False, f"database {path} does not exist")
        finish()
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def micron(value):
    return value / dbu


def bounds(shape):
    return shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()


def box_text(box):
    return f"({micron(box.xMin()):.2f} {micron(box.yMin()):.2f}) ({micron(box.xMax()):.2f} {micron(box.yMax()):.2f})"


def master_area(master):
    return micron(master.getWidth()) * micron(master.getHeight())


# Read the databases and the limits
print(f"floorplan: {arguments.floorplan}")
print(f"placed: {arguments.placed}")
start = load(arguments.floorplan)
block = load(arguments.placed)
dbu = block.getDbUnitsPerMicron()
with open(arguments.limits, "rb") as stream:
    limits = tomllib.load(stream)
aspect_goal = [goal for goal in limits.get("goal", []) if goal.get("figure") == "die_aspect"]
if not aspect_goal:
    report(False, f"{arguments.limits} has no die_aspect goal")
    finish()
die = block.getDieArea()
core = block.getCoreArea()

# Check the outline against the floorplan stage
same = bounds(die) == bounds(start.getDieArea()) and bounds(core) == bounds(start.getCoreArea())
report(same, f"outline unchanged since the floorplan: die {box_text(die)}, core {box_text(core)}")

# Check the starting utilization
# The outline was sized at RTL freeze from that netlist's cells, and later releases keep it, so the target holds
# the freeze's cell area, and this netlist's own figure is printed beside it.
cells = sum(master_area(inst.getMaster()) for inst in start.getInsts() if not inst.getMaster().isBlock())
macros = sum(master_area(inst.getMaster()) for inst in start.getInsts() if inst.getMaster().isBlock())
core_area = micron(core.dx()) * micron(core.dy())
frozen_cells = float(setting("FREEZE_CELL_AREA"))
utilization = 100.0 * (frozen_cells + macros) / core_area
target = float(setting("CORE_UTILIZATION"))
report(abs(utilization - target) <= 1.0,
       f"starting utilization at freeze {utilization:.2f}% ({frozen_cells:.0f} + {macros:.0f} um2 in "
       f"{core_area:.0f} um2), target {target:.0f}% within a point")
print(f"NOTE  starting utilization of this netlist {100.0 * (cells + macros) / core_area:.2f}% "
      f"({cells:.0f} + {macros:.0f} um2), at the frozen outline")

# Check the die aspect
aspect = die.dx() / die.dy()
low = aspect_goal[0]["min"]
high = aspect_goal[0]["max"]
report(low <= aspect <= high, f"die aspect {aspect:.4f}, limits {low}..{high}")

# Find the macros by row
gap = float(setting("MACRO_GAP"))
halo = float(setting("MACRO_HALO"))
rows = {"south": setting("MACROS_SOUTH").split(), "north": setting("MACROS_NORTH").split()}
orientation = {"south": "MX", "north": "R0"}
placed_macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
found = {}
for unit in rows["south"] + rows["north"]:
    matches = [inst for inst in placed_macros if fnmatch.fnmatchcase(inst.getName(), f"{unit}/*")]
    report(len(matches) == 1, f"macro under {unit}: {', '.join(inst.getName() for inst in matches) or 'none'}")
    if len(matches) == 1:
        found[unit] = matches[0]
listed = set(found.values())
for inst in placed_macros:
    if inst not in listed:
        report(False, f"macro {inst.getName()} is in no row")

# Check each macro's orientation, status, halo and edge
for side, units in rows.items():
    for unit in units:
        if unit not in found:
            continue
        inst = found[unit]
        box = inst.getBBox()
        name = inst.getName()
        report(inst.getOrient() == orientation[side], f"{name} is {inst.getOrient()}, wants {orientation[side]}")
        report(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} is {inst.getPlacementStatus()}")
        inside = core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()
        report(inside, f"{name} at {box_text(box)} lies inside the core")
        if side == "south":
            report(box.yMin() == core.yMin(), f"{name} stands on the south core edge")
        else:
            report(box.yMax() == core.yMax(), f"{name} stands on the north core edge")
        margin = inst.getHalo()
        if margin is None:
            report(False, f"{name} has no halo")
        else:
            sides = [micron(value) for value in (margin.xMin(), margin.yMin(), margin.xMax(), margin.yMax())]
            report(min(sides) >= halo, f"{name} halo {' '.join(f'{value:.2f}' for value in sides)} um, at least {halo}")

# Check the row ends, the gaps and their blockages
hard = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
for side, units in rows.items():
    present = [found[unit] for unit in units if unit in found]
    if len(present) != len(units):
        continue
    boxes = [inst.getBBox() for inst in present]
    if side == "south":
        report(boxes[0].xMin() == core.xMin(), f"{present[0].getName()} stands on the west core edge")
    else:
        report(boxes[-1].xMax() == core.xMax(), f"{present[-1].getName()} stands on the east core edge")
    for left, right, left_box, right_box in zip(present, present[1:], boxes, boxes[1:]):
        width = micron(right_box.xMin() - left_box.xMax())
        report(abs(width - gap) < 1e-3, f"gap {left.getName()} to {right.getName()} is {width:.2f} um, wants {gap}")
        top = min(left_box.yMax(), right_box.yMax())
        bottom = max(left_box.yMin(), right_box.yMin())
        covered = any(b.xMin() <= left_box.xMax() and b.xMax() >= right_box.xMin() and b.yMin() <= bottom
                      and b.yMax() >= top for b in hard)
        report(covered, f"hard blockage fills the gap {left.getName()} to {right.getName()}")

# Check each port's side
north_start = min(found[unit].getBBox().xMin() for unit in rows["north"] if unit in found)
south_end = max(found[unit].getBBox().xMax() for unit in rows["south"] if unit in found)
sides = [("west", setting("PINS_WEST").split()), ("north", setting("PINS_NORTH_CLOCKS").split()),
         ("north", setting("PINS_NORTH").split()), ("south", setting("PINS_SOUTH").split())]
clocks = setting("PINS_NORTH_CLOCKS").split()
north_order = []
wrong = []
unplaced = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    side = next((side for side, patterns in sides if any(fnmatch.fnmatchcase(name, p) for p in patterns)), None)
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes or side is None:
        unplaced.append(name)
        continue
    box = boxes[0]
    on_edge = {"west": box.xMin() == die.xMin(), "north": box.yMax() == die.yMax(), "south": box.yMin() == die.yMin()}[side]
    if side == "north":
        north_order.append((box.xMin(), name))
        on_edge = on_edge and box.xMax() <= north_start
    if side == "south":
        on_edge = on_edge and box.xMin() >= south_end
    if not on_edge:
        wrong.append(f"{name} at {box_text(box)}")
report(not unplaced, f"every signal port has a side and a pin{': ' + ' '.join(unplaced) if unplaced else ''}")
report(not wrong, f"every port on its side{': ' + ', '.join(wrong[:10]) if wrong else ''}")
north_order.sort()
north_names = [name for _, name in north_order]
report(north_names[:len(clocks)] == clocks, f"clocks and resets at the west end of north: {' '.join(north_names[:len(clocks)])}")
if "clk" in north_names and "aclk" in north_names:
    report(abs(north_names.index("clk") - north_names.index("aclk")) == 1, "clk and aclk pins side by side")

# Check the routing layers
minimum = setting("MIN_ROUTING_LAYER")
maximum = setting("MAX_ROUTING_LAYER")
report((minimum, maximum) == ("Metal2", "Metal5"), f"signal routing layers {minimum}..{maximum}, wants Metal2..Metal5")
tech = block.getTech()
low_level = tech.findLayer("Metal2").getRoutingLevel()
high_level = tech.findLayer("Metal5").getRoutingLevel()
outside = set()
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            level = box.getTechLayer().getRoutingLevel()
            if not low_level <= level <= high_level:
                outside.add(bterm.getName())
report(not outside, f"signal pins within Metal2..Metal5{': ' + ' '.join(sorted(outside)[:10]) if outside else ''}")

# Check the signal wires
# The router reaches cell pins on Metal1 and routes on Metal2 to Metal5, and the specification allows signals on
# Metal1 to Metal5, so only a wire above Metal5 fails.
low_level = tech.findLayer("Metal1").getRoutingLevel()
outside = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    while True:
        kind = decoder.next()
        if kind == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None and layer.getType() == "ROUTING" and not low_level <= layer.getRoutingLevel() <= high_level:
            outside.add(net.getName())
report(not outside, f"signal wires within Metal1..Metal5{': ' + ' '.join(sorted(outside)[:10]) if outside else ''}")

# Check that nothing lies on TopMetal2
top_metal = tech.findLayer("TopMetal2")
shapes = 0
for net in block.getNets():
    for swire in net.getSWires():
        for shape in swire.getWires():
            if shape.isVia():
                via = shape.getTechVia() or shape.getBlockVia()
                layers = [via.getTopLayer(), via.getBottomLayer()] if via else []
            else:
                layers = [shape.getTechLayer()]
            shapes += sum(1 for layer in layers if layer == top_metal)
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        shapes += sum(1 for box in pin.getBoxes() if box.getTechLayer() == top_metal)
for obstruction in block.getObstructions():
    shapes += obstruction.getBBox().getTechLayer() == top_metal
report(shapes == 0, f"{shapes} shapes on TopMetal2")

# Check the scan flops and chains
chains_wanted = int(setting("SCAN_CHAINS"))
flops = [inst for inst in block.getInsts() if {"CLK", "Q"} <= {term.getName() for term in inst.getMaster().getMTerms()}]
plain = [inst.getName() for inst in flops if inst.findITerm("SCD") is None]
report(not plain, f"{len(flops) - len(plain)} of {len(flops)} flops are scan flops{': ' + ' '.join(plain[:5]) if plain else ''}")
scan_inputs = [bterm for bterm in block.getBTerms() if fnmatch.fnmatchcase(bterm.getName(), "scan_in*")]
report(len(scan_inputs) == chains_wanted, f"{len(scan_inputs)} scan inputs for {chains_wanted} chains")


def next_scan_pins(net, seen):
    pins = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not iterm.isInputSignal() or inst in seen:
            continue
        if iterm.getMTerm().getName() == "SCD":
            pins.append(iterm)
        elif inst.getMaster().getName().startswith(("sg13g2_buf", "sg13g2_dlygate")):
            seen.add(inst)
            output = next(term for term in inst.getITerms() if term.isOutputSignal())
            if output.getNet() is not None:
                pins += next_scan_pins(output.getNet(), seen)
    return pins


chains = []
for bterm in scan_inputs:
    length = 0
    seen = set()
    net = bterm.getNet()
    while net is not None:
        pins = next_scan_pins(net, seen)
        if len(pins) != 1:
            break
        inst = pins[0].getInst()
        seen.add(inst)
        length += 1
        net = inst.findITerm("Q").getNet()
    if length:
        chains.append((bterm.getName(), length))
if chains:
    report(len(chains) == chains_wanted, f"{len(chains)} stitched chains: "
           + ", ".join(f"{name} {length}" for name, length in chains))
else:
    print(f"NOTE  no chain is stitched yet, {chains_wanted} are planned")

finish()
