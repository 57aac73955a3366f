# Copy a database with one standard cell moved into a macro's keep-out

import sys

import odb

if len(sys.argv) != 3:
    sys.exit("usage: move_into_keepout.py DATABASE COPY")
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

# Pick the first south-row macro and the first logic cell by name
core = block.getCoreArea()
macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock() and inst.getBBox().yMin() == core.yMin()),
                key=lambda inst: inst.getName())
if not macros:
    sys.exit("no south-row macro found")
cells = sorted((inst for inst in block.getInsts()
                if inst.getMaster().getType() == "CORE" and "DECAP" not in inst.getMaster().getName()
                and inst.getMaster().getName().startswith(("NAND", "NOR", "AND", "OR", "XOR", "XNOR", "AO", "OA"))),
               key=lambda inst: inst.getName())
if not cells:
    sys.exit("no logic cell found")
macro, cell = macros[0], cells[0]

# Set the cell on the macro's north edge, inside its halo
box = macro.getBBox()
x = (box.xMin() + box.xMax()) // 2
cell.setPlacementStatus("PLACED")
cell.setLocation(x, box.yMax())
print(f"moved {cell.getName()} ({cell.getMaster().getName()}) to ({x}, {box.yMax()}) dbu, on the north edge of {macro.getName()}")
odb.write_db(db, sys.argv[2])
