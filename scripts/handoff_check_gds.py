"""Reads a level's hand-off GDS in KLayout and writes what it finds as a tab-separated result.

    $PYTHON_EXE scripts/handoff_check_gds.py --gds TOP.gds --top sayama_rpe --result OUT.tsv \
        [--block rpe_partition --block-gds PARTITION.gds]
"""

import argparse
import collections

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--result", required=True)
parser.add_argument("--block", help="a hardened block that the top cell must place")
parser.add_argument("--block-gds", help="the block's own GDS, whose cell must match the one merged into the top")
args = parser.parse_args()


def census(layout, cell):
    """Child cells with their placements, and the cell's own shapes on each layer."""
    children = collections.Counter()
    for instance in cell.each_inst():
        children[layout.cell(instance.cell_index).name] += instance.size()
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[f"{info.layer}/{info.datatype}"] = count
    return children, shapes


layout = db.Layout()
layout.read(args.gds)
lines = [f"tops\t{' '.join(sorted(cell.name for cell in layout.top_cells()))}"]
top = layout.cell(args.top) if layout.has_cell(args.top) else None
if top is None:
    lines.append("top_cell\tmissing")
else:
    box = top.dbbox()
    lines.append(f"top_cell\t{args.top}")
    lines.append(f"bbox_um\t{box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")
    children, shapes = census(layout, top)
    lines.append(f"child_cells\t{len(children)}")
    lines.append(f"placements\t{sum(children.values())}")
    lines.append(f"own_shapes\t{sum(shapes.values())}")
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    lines.append(f"empty_cells\t{len(empty)} {' '.join(empty[:6])}")

if args.block:
    block = layout.cell(args.block) if layout.has_cell(args.block) else None
    if block is None:
        lines.append("block_cell\tmissing")
    else:
        lines.append(f"block_cell\t{args.block}")
        placed = top.each_inst() if top is not None else []
        lines.append(f"block_placements\t{sum(i.size() for i in placed if i.cell_index == block.cell_index())}")
        children, shapes = census(layout, block)
        lines.append(f"block_child_cells\t{len(children)}")
        lines.append(f"block_placements_inside\t{sum(children.values())}")
        if args.block_gds:
            own = db.Layout()
            own.read(args.block_gds)
            if not own.has_cell(args.block):
                lines.append("block_matches_own_gds\tno, its GDS has no such cell")
            else:
                own_children, own_shapes = census(own, own.cell(args.block))
                same = own_children == children and own_shapes == shapes
                lines.append(f"block_matches_own_gds\t{'yes' if same else 'no'}")

with open(args.result, "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"HANDOFF READBACK {args.top} GDS read")
