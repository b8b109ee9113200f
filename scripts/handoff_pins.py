"""Sorts a level's pin order (flow/scripts/pin_order.py) by edge and by position along it.

    python3 scripts/handoff_pins.py PINS.csv OUT.csv
"""

import csv
import sys

EDGES = ["north", "east", "south", "west"]
COLUMNS = ["pin", "direction", "edge", "layer", "x_um", "y_um"]

source, target = sys.argv[1:3]
rows = []
with open(source) as stream:
    reader = csv.DictReader(stream)
    if reader.fieldnames != ["port", "direction", "edge", "layer", "x_um", "y_um"]:
        sys.exit(f"{source}: unexpected columns {reader.fieldnames}")
    for number, row in enumerate(reader, start=2):
        try:
            x, y = float(row["x_um"]), float(row["y_um"])
        except (TypeError, ValueError):
            sys.exit(f"{source}:{number}: no position in {row}")
        if row["edge"] not in EDGES or row["direction"] not in ("input", "output", "inout"):
            sys.exit(f"{source}:{number}: unexpected edge or direction in {row}")
        row["pin"] = row.pop("port")
        along = x if row["edge"] in ("north", "south") else y
        rows.append((EDGES.index(row["edge"]), along, row))
if not rows:
    sys.exit(f"{source} holds no pins")

# west to east along the north and south edges, south to north along the east and west edges
rows.sort(key=lambda entry: entry[:2])
with open(target, "w", newline="") as stream:
    writer = csv.DictWriter(stream, fieldnames=COLUMNS, lineterminator="\n")
    writer.writeheader()
    for _, _, row in rows:
        writer.writerow(row)
print(f"{len(rows)} pins of {source} written to {target}")
