# Copy a database with one macro flipped

import sys

import odb

if len(sys.argv) != 3:
    sys.exit("usage: flip_macro.py DATABASE COPY")
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

# Mirror the first south-row macro top to bottom, in place
core = block.getCoreArea()
for inst in block.getInsts():
    if inst.getMaster().isBlock() and inst.getBBox().yMin() == core.yMin():
        left, bottom = inst.getBBox().xMin(), inst.getBBox().yMin()
        inst.setPlacementStatus("PLACED")
        inst.setOrient("MX" if inst.getOrient() == "R0" else "R180")
        x, y = inst.getLocation()
        moved = inst.getBBox()
        inst.setLocation(x + left - moved.xMin(), y + bottom - moved.yMin())
        print(f"flipped {inst.getName()} to {inst.getOrient()}")
        break
else:
    sys.exit("no south-row macro found")
odb.write_db(db, sys.argv[2])
