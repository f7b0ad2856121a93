# Mulgara metal-only check

import argparse
import os

import odb

parser = argparse.ArgumentParser(description="Hold an ECO database to the cells of the database it started from.")
parser.add_argument("--before", required=True, help="database the ECO started from")
parser.add_argument("--after", required=True, help="database the ECO wrote")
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


def load(path):
    if not os.path.exists(path):
        report(False, f"database {path} does not exist")
        finish()
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def cells(block):
    table = {}
    for inst in block.getInsts():
        box = inst.getBBox()
        table[inst.getName()] = (inst.getMaster().getName(), box.xMin(), box.yMin(), inst.getOrient(),
                                 inst.getPlacementStatus())
    return table


def wiring(block):
    table = {}
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            table[net.getName()] = tuple((wire.getOpcode(i), wire.getData(i)) for i in range(wire.length()))
    return table


def pins(block):
    table = {}
    for net in block.getNets():
        table[net.getName()] = sorted(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
                                      for iterm in net.getITerms())
    return table


# Read both databases
print(f"before: {arguments.before}")
print(f"after: {arguments.after}")
before = load(arguments.before)
after = load(arguments.after)
dbu = before.getDbUnitsPerMicron()
old = cells(before)
new = cells(after)
print(f"cells: {len(old)} before, {len(new)} after")

# Compare the cells
added = sorted(set(new) - set(old))
removed = sorted(set(old) - set(new))
report(not added, f"no cell added ({len(added)})", [f"{name} ({new[name][0]}) is new" for name in added])
report(not removed, f"no cell removed ({len(removed)})", [f"{name} ({old[name][0]}) is gone" for name in removed])
common = sorted(set(old) & set(new))
resized = [f"{name} is {new[name][0]}, was {old[name][0]}" for name in common if old[name][0] != new[name][0]]
report(not resized, f"no cell changed its master ({len(resized)} of {len(common)})", resized)
moved = [f"{name} is at ({new[name][1] / dbu:.2f} {new[name][2] / dbu:.2f}) {new[name][3]}, "
         f"was at ({old[name][1] / dbu:.2f} {old[name][2] / dbu:.2f}) {old[name][3]}"
         for name in common if old[name][1:4] != new[name][1:4]]
report(not moved, f"no cell moved or turned ({len(moved)} of {len(common)})", moved)
status = [f"{name} is {new[name][4]}, was {old[name][4]}" for name in common if old[name][4] != new[name][4]]
report(not status, f"no cell changed its placement status ({len(status)})", status)

# Compare the outline
def outline(block):
    return [(area.xMin(), area.yMin(), area.xMax(), area.yMax()) for area in (block.getDieArea(), block.getCoreArea())]


report(outline(before) == outline(after), "die and core are unchanged")

# List the changed connections
old_pins = pins(before)
new_pins = pins(after)
changed = sorted(name for name in set(old_pins) | set(new_pins) if old_pins.get(name) != new_pins.get(name))
print(f"NOTE  {len(changed)} nets changed their pins: {', '.join(changed[:10])}"
      + (f" and {len(changed) - 10} more" if len(changed) > 10 else ""))

# List the changed wiring
# The router may move the wires of nets near the ones it routes again, clock trunks among them, so this is a note.
old_wiring = wiring(before)
new_wiring = wiring(after)
rewired = sorted(name for name in set(old_wiring) | set(new_wiring) if old_wiring.get(name) != new_wiring.get(name))
neighbours = [name for name in rewired if name not in changed]
print(f"NOTE  {len(rewired)} nets have new wiring, {len(neighbours)} of them with unchanged pins: "
      + ", ".join(neighbours[:10]) + (f" and {len(neighbours) - 10} more" if len(neighbours) > 10 else ""))

finish()
