# Moved and added cell case

import sys

import odb

source, target = sys.argv[1:3]

# Move one logic cell a site to the east and add a buffer beside it
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
cell = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "sg13g2_nand2_1"
            and not inst.getName().startswith("spare_"))
box = cell.getBBox()
site = block.getRows()[0].getSite().getWidth()
cell.setPlacementStatus("PLACED")
cell.setLocation(box.xMin() + site, box.yMin())
print(f"moved {cell.getName()} by {site / block.getDbUnitsPerMicron():.2f} um")
buffer = odb.dbInst.create(block, database.findMaster("sg13g2_buf_1"), "eco_extra_buffer")
buffer.setLocation(box.xMin(), box.yMin())
buffer.setPlacementStatus("PLACED")
print("added eco_extra_buffer")
odb.write_db(database, target)
