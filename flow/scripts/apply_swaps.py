# threshold swaps of the ECO stage, applied to the routed database in a session without the global router,
# whose incremental mode drops the wires of every net on a swapped cell
import sys

import odb

routed, swaps, out = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, routed)
block = db.getChip().getBlock()
count = 0
with open(swaps) as listing:
    for line in listing:
        name, master_name = line.split()
        inst = block.findInst(name)
        master = db.findMaster(master_name)
        if inst is None or master is None:
            sys.exit(f"apply_swaps: no instance {name} or master {master_name}")
        if inst.getMaster().getWidth() != master.getWidth() or inst.getMaster().getHeight() != master.getHeight():
            sys.exit(f"apply_swaps: {master_name} does not fit {name}")
        inst.swapMaster(master)
        count += 1
unrouted = [net.getName() for net in block.getNets()
            if not net.isSpecial() and len(net.getITerms()) + len(net.getBTerms()) > 1 and net.getWire() is None]
if unrouted:
    sys.exit(f"apply_swaps: {len(unrouted)} nets without wires after the swaps, {unrouted[:4]} first")
odb.write_db(db, out)
print(f"apply_swaps: {count} cells swapped, every net keeps its wires")
