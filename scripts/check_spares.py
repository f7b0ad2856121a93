# Mulgara spare cell check

import argparse
import collections
import os
import re

import odb

parser = argparse.ArgumentParser(description="Hold the spare cells of a Mulgara database to the ECO reserve's rules.")
parser.add_argument("--database", required=True, help="database after scan stitching or later")
parser.add_argument("--chains", required=True, help="scan chain table written by the stitch stage")
arguments = parser.parse_args()

passed = 0
failed = 0


def report(ok, text, problems=()):
    global passed, failed
    if ok:
        passed += 1
    else:
        failed += 1
    print(("PASS  " if ok else "FAIL  ") + text, flush=True)
    for problem in list(problems)[:10]:
        print(f"      {problem}", flush=True)
    if len(problems) > 10:
        print(f"      and {len(problems) - 10} more", flush=True)


def finish():
    print(f"{passed} passed, {failed} failed", flush=True)
    # Leave without the interpreter's clean-up, whose warnings about odb rectangles would follow the summary.
    os._exit(1 if failed else 0)


def setting(name):
    if not os.environ.get(name):
        report(False, f"setting {name} is missing")
        finish()
    return os.environ[name]


def micron(value):
    return value / dbu


def net_driver(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def trace_to_port(iterm):
    # Pass buffers and inverters only, so that a spare behind a clock gate or any logic is not taken as free.
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return ""
        driver = net_driver(net)
        if driver is None:
            return ""
        if isinstance(driver, odb.dbBTerm):
            return driver.getName()
        inputs = [pin for pin in driver.getInst().getITerms() if pin.isInputSignal()]
        if len(inputs) != 1 or driver.getInst().getMaster().isSequential():
            return ""
        net = inputs[0].getNet()
    return ""


def scan_source(iterm):
    # Pass buffers and delay cells, which hold repair may put on a scan path, back to a register or a port.
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return "nothing"
        driver = net_driver(net)
        if driver is None:
            return "nothing"
        if isinstance(driver, odb.dbBTerm):
            return driver.getName()
        inst = driver.getInst()
        inputs = [pin for pin in inst.getITerms() if pin.isInputSignal()]
        if inst.getMaster().isSequential() or len(inputs) != 1:
            return inst.getName()
        net = inputs[0].getNet()
    return "nothing"


def tie_level(iterm):
    net = iterm.getNet()
    driver = net_driver(net) if net is not None else None
    if driver is None or isinstance(driver, odb.dbBTerm):
        return None
    master = driver.getInst().getMaster().getName()
    if master == tie_low_master:
        return 0
    if master == tie_high_master:
        return 1
    return None


# Read the settings, the database and the chains
cells = setting("SPARE_CELLS").split()
kinds = dict(zip(cells[0::2], cells[1::2]))
tie_limit = int(setting("SPARE_TIE_FANOUT"))
clock_port = setting("SPARE_CLOCK_PORT")
tie_low_master = setting("TIELO_CELL_AND_PORT").split()[0]
tie_high_master = setting("TIEHI_CELL_AND_PORT").split()[0]
print(f"database: {arguments.database}")
print(f"chains: {arguments.chains}")
for path in (arguments.database, arguments.chains):
    if not os.path.exists(path):
        report(False, f"{path} does not exist")
        finish()
database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
with open(arguments.chains) as table:
    header = table.readline().rstrip("\n").split("\t")
    rows = [dict(zip(header, line.rstrip("\n").split("\t"))) for line in table if line.strip()]
if "instance" not in header or not rows:
    report(False, f"{arguments.chains} holds no chain rows")
    finish()

# Group the spares by cluster
clusters = collections.defaultdict(dict)
for inst in block.getInsts():
    match = re.fullmatch(r"spare_(\d+)_(\w+)", inst.getName())
    if match:
        clusters[int(match.group(1))][match.group(2)] = inst
spares = [inst for cluster in clusters.values() for inst in cluster.values()]
flops = [cluster["flop"] for cluster in clusters.values() if "flop" in cluster]
gates = [inst for inst in spares if inst not in flops]
area = sum(micron(inst.getMaster().getWidth()) * micron(inst.getMaster().getHeight()) for inst in spares)
print(f"spares: {len(clusters)} clusters, {len(spares)} cells, {area:.0f} um2")
report(len(clusters) > 0, f"{len(clusters)} spare clusters found")

# Check each cluster's cells
problems = []
for index, cluster in sorted(clusters.items()):
    for kind, master in kinds.items():
        if kind not in cluster:
            problems.append(f"spare_{index}_{kind} is missing")
        elif cluster[kind].getMaster().getName() != master:
            problems.append(f"spare_{index}_{kind} is {cluster[kind].getMaster().getName()}, wants {master}")
    for kind in cluster:
        if kind not in kinds and not re.fullmatch(r"tie(lo|hi)(_\d+)?", kind):
            problems.append(f"spare_{index}_{kind} is of no kind that SPARE_CELLS names")
report(not problems, f"every cluster holds {', '.join(kinds)} with their masters", problems)

# Check the placement
# A spare must stand on a row's site grid, clear of every macro, halo and blockage, and overlap no other cell.
keep_out = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        halo = inst.getHalo()
        margin = (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) if halo is not None else (0, 0, 0, 0)
        keep_out.append((box.xMin() - margin[0], box.yMin() - margin[1], box.xMax() + margin[2],
                         box.yMax() + margin[3], inst.getName()))
for blockage in block.getBlockages():
    box = blockage.getBBox()
    keep_out.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), "a placement blockage"))
row_origins = {}
for row in block.getRows():
    box = row.getBBox()
    row_origins[box.yMin()] = (box.xMin(), box.xMax(), row.getSite().getWidth())
by_row = collections.defaultdict(list)
for inst in block.getInsts():
    if not inst.getMaster().isBlock() and inst.isPlaced():
        box = inst.getBBox()
        by_row[box.yMin()].append((box.xMin(), box.xMax(), inst))
problems = []
for inst in spares:
    box = inst.getBBox()
    name = inst.getName()
    where = f"({micron(box.xMin()):.2f} {micron(box.yMin()):.2f})"
    if not inst.isPlaced():
        problems.append(f"{name} is not placed")
        continue
    row = row_origins.get(box.yMin())
    if row is None or box.xMin() < row[0] or box.xMax() > row[1] or (box.xMin() - row[0]) % row[2]:
        problems.append(f"{name} at {where} is off the rows' site grid")
    for left, bottom, right, top, owner in keep_out:
        if box.xMin() < right and left < box.xMax() and box.yMin() < top and bottom < box.yMax():
            problems.append(f"{name} at {where} lies in the keep-out of {owner}")
    for left, right, other in by_row[box.yMin()]:
        if other != inst and box.xMin() < right and left < box.xMax():
            problems.append(f"{name} at {where} overlaps {other.getName()}")
report(not problems, f"all {len(spares)} spare cells are placed on the site grid, clear of macros and of each other",
       problems)

# Check the supplies
problems = []
for inst in spares:
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
            problems.append(f"{inst.getName()}/{iterm.getMTerm().getName()} is not connected")
report(not problems, "every spare's supply pins are connected", problems)

# Check the ties and open outputs
problems = []
tie_loads = collections.Counter()
for inst in gates:
    for iterm in inst.getITerms():
        pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
        if iterm.isInputSignal():
            if tie_level(iterm) is None:
                problems.append(f"{pin} is not tied")
            else:
                tie_loads[iterm.getNet().getName()] = len(loads(iterm.getNet()))
        elif iterm.isOutputSignal() and iterm.getNet() is not None and loads(iterm.getNet()):
            if inst.getMaster().getName() not in (tie_low_master, tie_high_master):
                problems.append(f"{pin} drives {len(loads(iterm.getNet()))} loads")
for net, count in tie_loads.items():
    if count > tie_limit:
        problems.append(f"tie net {net} has {count} loads, over {tie_limit}")
report(not problems, f"every spare gate input is tied, {len(tie_loads)} tie nets of up to {tie_limit} loads, and "
       "every spare gate output is open", problems)

# Check dont_touch
problems = [f"{inst.getName()} is not dont_touch" for inst in gates if not inst.isDoNotTouch()]
problems += [f"{inst.getName()} is dont_touch, which stops the tree builder" for inst in flops if inst.isDoNotTouch()]
report(not problems, "spare gates and ties are dont_touch and spare flops are not", problems)

# Check the flops' data, reset, enable and clock
problems = []
for inst in flops:
    name = inst.getName()
    if tie_level(inst.findITerm("D")) != 0:
        problems.append(f"{name}/D is not tied low")
    if tie_level(inst.findITerm("RESET_B")) != 1:
        problems.append(f"{name}/RESET_B is not tied high")
    if trace_to_port(inst.findITerm("SCE")) != "scan_en":
        problems.append(f"{name}/SCE does not lead back to scan_en")
    if trace_to_port(inst.findITerm("CLK")) != clock_port:
        problems.append(f"{name}/CLK does not lead back to {clock_port} through buffers")
report(not problems, f"every spare flop has D low, RESET_B high, SCE on scan_en and CLK on {clock_port}", problems)

# Check the stitching
# Each spare flop must stand in the chain table on the clock port's domain, with its scan data taken from the element
# just before it, or from the chain's scan-in port.
listed = {}
previous = {}
for row in rows:
    chain = row["chain"]
    if row["instance"].startswith("spare_"):
        listed[row["instance"]] = (row, previous.get(chain))
    previous[chain] = row["instance"]
problems = []
lengths = collections.Counter()
for inst in flops:
    name = inst.getName()
    if name not in listed:
        problems.append(f"{name} is in no scan chain")
        continue
    row, before = listed[name]
    lengths[row["chain"]] += 1
    if row["clock"] != clock_port:
        problems.append(f"{name} is listed on {row['clock']}")
    wanted = row["scan_in"] if before is None else before
    found = scan_source(inst.findITerm("SCD"))
    if found != wanted:
        problems.append(f"{name}/SCD comes from {found}, wants {wanted}")
    q_net = inst.findITerm("Q").getNet()
    if q_net is None or not loads(q_net):
        problems.append(f"{name}/Q drives nothing")
for name in listed:
    if block.findInst(name) is None:
        problems.append(f"the chain table lists {name}, which the database does not hold")
report(not problems, f"all {len(flops)} spare flops are stitched in chain order ("
       + ", ".join(f"chain {chain} {count}" for chain, count in sorted(lengths.items())) + ")", problems)

# Measure the reach of the reserve
# The figure is the farthest any placed standard cell lies from a spare flop, measured along the axes.
centers = []
for inst in flops:
    box = inst.getBBox()
    centers.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
reach = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() == "CORE_SPACER" or not inst.isPlaced() or not centers:
        continue
    box = inst.getBBox()
    x = (box.xMin() + box.xMax()) // 2
    y = (box.yMin() + box.yMax()) // 2
    reach = max(reach, min(abs(x - cx) + abs(y - cy) for cx, cy in centers))
print(f"NOTE  every standard cell lies within {micron(reach):.0f} um of a spare flop")

finish()
