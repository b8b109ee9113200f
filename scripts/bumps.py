#!/usr/bin/env python3

import argparse
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
BUMP_PITCH = 50.0
# the bump's pad on M9, and the spacing of the source points along each strap under it
PAD_SIZE = 20.0
POINT_STEP = 2.0
RAILS = ("VDD", "VSS")


# centres of the net's straps that span the die on the layer
def straps(block, net_name, layer_name, vertical):
    unit = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    span = (die.yMax() - die.yMin()) if vertical else (die.xMax() - die.xMin())
    net = block.findNet(net_name)
    if net is None:
        sys.exit(f"FAIL the database has no net {net_name}")
    found = set()
    for swire in net.getSWires():
        for shape in swire.getWires():
            if shape.isVia() or shape.getTechLayer().getName() != layer_name:
                continue
            length = shape.yMax() - shape.yMin() if vertical else shape.xMax() - shape.xMin()
            if length < 0.9 * span:
                continue
            low, high = (shape.xMin(), shape.xMax()) if vertical else (shape.yMin(), shape.yMax())
            found.add((low + high) / 2 / unit)
    if not found:
        sys.exit(f"FAIL no {layer_name} strap of {net_name} spans the die")
    return sorted(found)


# each VDD strap with the VSS strap nearest to it, as (pair centre, {rail: strap centre}); a strap of one rail
# at the die's edge whose partner would lie off the die stands alone and is left out
def pairs(block, layer_name, vertical):
    power, ground = (straps(block, rail, layer_name, vertical) for rail in RAILS)
    found = []
    for vdd in power:
        vss = min(ground, key=lambda strap: abs(strap - vdd))
        found.append(((vdd + vss) / 2, {"VDD": vdd, "VSS": vss}))
    if len({pair[1]["VSS"] for pair in found}) != len(found):
        sys.exit(f"FAIL two {layer_name} VDD straps pair with one VSS strap")
    if len(ground) - len(found) > 1:
        sys.exit(f"FAIL {layer_name} has {len(power)} VDD and {len(ground)} VSS straps")
    pitches = {round(b[0] - a[0], 3) for a, b in zip(found, found[1:])}
    if len(pitches) != 1:
        sys.exit(f"FAIL the {layer_name} strap pairs are not evenly spaced: {sorted(pitches)}")
    pitch = pitches.pop()
    if abs(found[0][1]["VDD"] - found[0][1]["VSS"]) >= pitch / 2:
        sys.exit(f"FAIL the {layer_name} VDD and VSS straps do not stand in pairs")
    return found, pitch


# the strap pairs under the lines of bumps: every pair at the bump pitch whose bump cell lies on the die, at
# the offset that gives the most lines and then the best centred array
def bump_lines(found, pitch, low, high):
    step = BUMP_PITCH / pitch
    if abs(step - round(step)) > 1e-6:
        sys.exit(f"FAIL the strap pair pitch {pitch} um does not divide the bump pitch {BUMP_PITCH} um")
    step = round(step)
    margin = BUMP_PITCH / 2
    best = None
    for offset in range(step):
        chosen = [pair for pair in found[offset::step] if low + margin <= pair[0] <= high - margin]
        if not chosen:
            continue
        off_centre = abs((chosen[0][0] + chosen[-1][0]) / 2 - (low + high) / 2)
        rank = (-len(chosen), off_centre)
        if best is None or rank < best[0]:
            best = (rank, chosen)
    if best is None:
        sys.exit("FAIL no line of bumps fits on the die")
    return best[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default=str(ROOT / "build/flow/sayama_rpe/2_floorplan.odb"))
    parser.add_argument("--out", default=str(ROOT / "signoff/sayama_rpe.bumps.toml"))
    args = parser.parse_args()

    if not Path(args.odb).is_file():
        sys.exit(f"FAIL missing database {args.odb}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = (die.xMax() - die.xMin()) / unit
    height = (die.yMax() - die.yMin()) / unit

    # columns over the M9 strap pairs, rows over the M8 strap pairs
    columns_found, column_pitch = pairs(block, "M9", vertical=True)
    rows_found, row_pitch = pairs(block, "M8", vertical=False)
    columns = bump_lines(columns_found, column_pitch, die.xMin() / unit, die.xMax() / unit)
    rows = bump_lines(rows_found, row_pitch, die.yMin() / unit, die.yMax() / unit)

    # VDD and VSS alternate along rows and columns, VDD at the south-west corner. A bump feeds its rail along
    # every M9 strap of that rail whose centre line runs under its pad, at points POINT_STEP apart over the
    # pad's height.
    rail_straps = {rail: straps(block, rail, "M9", vertical=True) for rail in RAILS}
    half = PAD_SIZE / 2
    count = round(PAD_SIZE / POINT_STEP)
    sources = {rail: [] for rail in RAILS}
    for column, (x, x_straps) in enumerate(columns):
        for row, (y, y_straps) in enumerate(rows):
            rail = RAILS[(column + row) % 2]
            under = [strap for strap in rail_straps[rail] if abs(strap - x) <= half]
            if not under:
                sys.exit(f"FAIL no {rail} M9 strap lies under the pad of bump {column},{row}")
            points = [(strap, y - half + k * POINT_STEP) for strap in under for k in range(count + 1)]
            sources[rail].append((column, row, x, y, points))

    try:
        source_name = Path(args.odb).absolute().relative_to(ROOT)
    except ValueError:
        source_name = Path(args.odb)
    lines = [
        f"# generated by scripts/bumps.py from {source_name}; rerun it (make bumps) instead of editing",
        f"# {len(columns)} columns by {len(rows)} rows of bumps at {BUMP_PITCH:g} um pitch on a die of "
        f"{width:.3f} x {height:.3f} um, VDD and VSS alternating",
        "[power]",
    ]
    lines.insert(2, f"# each bump feeds its rail along the rail's M9 straps under its {PAD_SIZE:g} um pad, at points "
                    f"{POINT_STEP:g} um apart")
    for rail in RAILS:
        lines.append(f"sources.{rail} = [")
        for column, row, x, y, points in sources[rail]:
            lines.append(f"  # bump {column},{row} at ({x:.3f}, {y:.3f})")
            for strap_x, point_y in points:
                lines.append(f'  ["M9", {strap_x:.3f}, {point_y:.3f}],')
        lines.append("]")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"{len(columns)} x {len(rows)} bumps, {len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS, "
          f"{sum(len(bump[4]) for bump in sources['VDD'])} and {sum(len(bump[4]) for bump in sources['VSS'])} points, "
          f"columns at x = {columns[0][0]:.2f} to {columns[-1][0]:.2f} um, rows at y = {rows[0][0]:.2f} to "
          f"{rows[-1][0]:.2f} um, written to {args.out}")


main()
