# Mulgara DRC marker check

import argparse
import collections
import os
import re
import xml.etree.ElementTree as ElementTree

import odb

parser = argparse.ArgumentParser(description="Judge the markers of a KLayout DRC run on a Mulgara layout.")
parser.add_argument("--report", required=True, help="marker database (.lyrdb) written by the kit's DRC")
parser.add_argument("--database", required=True, help="database that the layout was streamed from")
parser.add_argument("--macro-rules", nargs="*", default=[], help="rules that the kit's macros break on their own")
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


# Read the markers and the macros
print(f"report: {arguments.report}")
print(f"database: {arguments.database}")
for path in (arguments.report, arguments.database):
    if not os.path.exists(path):
        report(False, f"{path} does not exist")
        finish()
try:
    root = ElementTree.parse(arguments.report).getroot()
except ElementTree.ParseError as error:
    report(False, f"{arguments.report} cannot be read: {error}")
    finish()
categories = root.find("categories")
rules = [] if categories is None else [category.findtext("name") for category in categories.iter("category")]
items = root.find("items")
if not rules or items is None:
    report(False, f"{arguments.report} holds no rules or no item list")
    finish()
print(f"rules: {len(rules)} checked")
database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
macros = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        macros[inst.getName()] = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
masters = {inst.getMaster().getName() for inst in block.getInsts() if inst.getMaster().isBlock()}
top = root.findtext("top-cell")

# Sort the markers
# A marker inside a kit macro, of a rule that the macro's own layout breaks, is set aside and counted. Any other
# marker fails the run, and so does one whose place cannot be read.
set_aside = collections.Counter()
problems = []
for item in items:
    rule = item.findtext("category")
    cell = item.findtext("cell")
    text = " ".join(value.text or "" for value in item.iter("value"))
    match = re.search(r"(-?\d+(?:\.\d+)?),(-?\d+(?:\.\d+)?)", text)
    if match is None:
        problems.append(f"{rule} in {cell}: no place in '{text[:80]}'")
        continue
    x, y = float(match.group(1)), float(match.group(2))
    inside = None
    if cell in masters:
        inside = cell
    elif cell == top:
        inside = next((name for name, box in macros.items() if box[0] <= x <= box[2] and box[1] <= y <= box[3]), None)
    if inside is not None and rule in arguments.macro_rules:
        set_aside[rule] += 1
    else:
        where = f"in {inside}" if inside else f"in {cell}"
        problems.append(f"{rule} at ({x:.3f} {y:.3f}) {where}")
for rule, count in sorted(set_aside.items()):
    print(f"NOTE  {count} {rule} markers inside the kit's macros set aside")
report(not problems, f"no marker outside the kit's macros' own rules ({len(problems)} of {len(items)})", problems)

finish()
