# Broken spare case

import sys

import odb

source, target = sys.argv[1:3]

# Free one spare gate input from its tie
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
gate = block.findInst("spare_0_nand2")
if gate is None:
    sys.exit("broken spares: the database holds no spare_0_nand2")
gate.setDoNotTouch(False)
gate.findITerm("A").disconnect()
print("untied spare_0_nand2/A")
odb.write_db(database, target)
