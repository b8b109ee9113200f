"""Writes a level's pin order from its final database: one line a port with its edge, layer and centre.

    openroad -python -exit flow/scripts/pin_order.py DATABASE.odb PINS.csv
"""

import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()
die = block.getDieArea()

lines = ["port,direction,edge,layer,x_um,y_um"]
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in term.getBPins():
        for box in pin.getBoxes():
            x = (box.xMin() + box.xMax()) / 2
            y = (box.yMin() + box.yMax()) / 2
            distances = {
                "west": x - die.xMin(),
                "east": die.xMax() - x,
                "south": y - die.yMin(),
                "north": die.yMax() - y,
            }
            edge = min(distances, key=distances.get)
            lines.append(f"{term.getName()},{term.getIoType().lower()},{edge},{box.getTechLayer().getName()},"
                         f"{x / scale:.3f},{y / scale:.3f}")
if len(lines) == 1:
    sys.exit(f"{sys.argv[1]} has no signal pins")
with open(sys.argv[2], "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"{len(lines) - 1} pins written to {sys.argv[2]}")
