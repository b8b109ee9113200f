#!/usr/bin/env python3
"""Holds a placed or floorplanned database and the flow's settings to the floorplan and scan targets.

Run under openroad's Python to read a database:
    openroad -python -exit scripts/check_floorplan.py --level rpe_partition --odb build/flow/rpe_partition/3_place.odb
or on facts written before (and on the bad fixtures that show it failing):
    python3 scripts/check_floorplan.py --level rpe_partition --facts tests/cases/floorplan/bad_partition.json
"""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TARGETS = ROOT / "scripts" / "floorplan_targets.toml"


def facts_from_odb(path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()

    def box(rect):
        return [rect.xMin() / unit, rect.yMin() / unit, rect.xMax() / unit, rect.yMax() / unit]

    facts = {"die": box(block.getDieArea()), "core": box(block.getCoreArea()), "instances": [], "pins": [],
             "blockages": [], "obstructions": [], "chains": None}
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = "macro" if master.isBlock() else "cell"
        if master.getType() in ("CORE_WELLTAP", "ENDCAP_PRE", "ENDCAP_POST", "ENDCAP"):
            kind = "tap"
        if master.isFiller():
            kind = "filler"
        facts["instances"].append({"name": inst.getName(), "master": master.getName(), "kind": kind,
                                   "orient": inst.getOrient(), "placed": inst.isPlaced(), "box": box(inst.getBBox()),
                                   "area": master.getWidth() * master.getHeight() / unit / unit})
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for shape in pin.getBoxes():
                facts["pins"].append({"name": term.getName(), "layer": shape.getTechLayer().getName(), "box": box(shape)})
    for blockage in block.getBlockages():
        facts["blockages"].append({"box": box(blockage.getBBox()), "soft": blockage.isSoft()})
    for obstruction in block.getObstructions():
        facts["obstructions"].append({"box": box(obstruction.getBBox()), "layer": obstruction.getBBox().getTechLayer().getName()})
    return facts


def flow_setting(level, name):
    """The last assignment of a make variable in the level's flow settings."""
    found = None
    for path in sorted((ROOT / "flow" / level).glob("*.mk")):
        for match in re.finditer(rf"(?m)^\s*(?:export\s+)?{name}\s*[:?]?=\s*(\S+)", path.read_text()):
            found = match[1]
    return found


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-3 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-3


def edge_of(pin_box, die):
    distances = {"west": pin_box[0] - die[0], "east": die[2] - pin_box[2], "south": pin_box[1] - die[1], "north": die[3] - pin_box[3]}
    return min(distances, key=distances.get)


def check(level, facts, targets, settings, stage="placement"):
    goal = targets[level]
    failures, lines = [], []

    def judge(name, ok, text):
        lines.append(f"{'pass' if ok else 'FAIL'} {name}: {text}")
        if not ok:
            failures.append(name)

    die, core = facts["die"], facts["core"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height if width >= height else height / width
    judge("aspect", abs(aspect - goal["aspect"]) <= goal["aspect_tolerance"],
          f"{width:.1f} x {height:.1f} um is {aspect:.3f}:1, target {goal['aspect']} +- {goal['aspect_tolerance']}")

    placed = [inst for inst in facts["instances"] if inst["kind"] in ("cell", "macro", "tap")]
    # a floorplan places only its macros
    judged = [inst for inst in placed if stage == "placement" or inst["kind"] == "macro"]
    unplaced = [inst["name"] for inst in judged if not inst["placed"]]
    judge("placed", not unplaced, f"{len(unplaced)} of {len(judged)} instances not placed at {stage} {unplaced[:5]}")

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if "utilization_pct" in goal:
        used = sum(inst["area"] for inst in placed)
        utilization = 100.0 * used / core_area
        judge("utilization", abs(utilization - goal["utilization_pct"]) <= goal["utilization_tolerance"],
              f"{utilization:.1f}% of the core, target {goal['utilization_pct']} +- {goal['utilization_tolerance']}")

    for rule in goal.get("macro", []):
        found = [inst for inst in facts["instances"] if re.fullmatch(rule["name"], inst["name"])]
        judge(f"macro/{rule['what']}/count", len(found) == rule["count"], f"{len(found)} of {rule['count']} found")
        wrong = [f"{inst['name']} {inst['orient']}" for inst in found if inst["orient"] != rule["orient"]]
        judge(f"macro/{rule['what']}/orient", not wrong, f"orientation {rule['orient']} wanted, wrong: {wrong[:4]}")
        outside = [inst["name"] for inst in found if not (core[0] - 1e-3 <= inst["box"][0] and inst["box"][2] <= core[2] + 1e-3
                                                         and core[1] - 1e-3 <= inst["box"][1] and inst["box"][3] <= core[3] + 1e-3)]
        judge(f"macro/{rule['what']}/inside", not outside, f"outside the core: {outside[:4]}")

    macros = [inst for inst in facts["instances"] if inst["kind"] == "macro"]
    clashes = [f"{a['name']} {b['name']}" for i, a in enumerate(macros) for b in macros[i + 1:] if overlap(a["box"], b["box"])]
    judge("macro/overlap", not clashes, f"overlapping macros: {clashes[:3]}")

    if "keepout_um" in goal:
        side = goal["keepout_um"]
        hard = [item["box"] for item in facts["blockages"] if not item["soft"]
                and abs(item["box"][2] - item["box"][0] - side) < 0.5 and abs(item["box"][3] - item["box"][1] - side) < 0.5]
        judge("keepout/placement", len(hard) == 1, f"{len(hard)} hard placement blockages of {side} x {side} um")
        if len(hard) == 1:
            area = hard[0]
            inside = [inst["name"] for inst in facts["instances"] if inst["kind"] in ("cell", "macro", "tap") and overlap(inst["box"], area)]
            judge("keepout/cells", not inside, f"{len(inside)} instances in it {inside[:4]}")
            layers = {item["layer"] for item in facts["obstructions"] if item["box"][0] <= area[0] + 0.1 and item["box"][2] >= area[2] - 0.1
                      and item["box"][1] <= area[1] + 0.1 and item["box"][3] >= area[3] - 0.1}
            missing = [layer for layer in goal["keepout_blocked_layers"] if layer not in layers]
            judge("keepout/routing", not missing, f"routing obstructions over it on {sorted(layers)}, missing {missing}")
            centre = ((core[0] + core[2]) / 2, (core[1] + core[3]) / 2)
            middle = ((area[0] + area[2]) / 2, (area[1] + area[3]) / 2)
            offset = max(abs(middle[0] - centre[0]), abs(middle[1] - centre[1]))
            judge("keepout/off_centre", offset >= goal["keepout_min_offset_um"], f"its centre is {offset:.1f} um from the core's")

    for rule in goal.get("pins", []):
        named = [pin for pin in facts["pins"] if re.fullmatch(rule["name"], pin["name"])]
        judge(f"pins/{rule['what']}/present", bool(named), f"{len(named)} pin shapes match {rule['name']}")
        wrong = sorted({pin["name"] for pin in named if edge_of(pin["box"], die) != rule["edge"]})
        judge(f"pins/{rule['what']}/edge", not wrong, f"{rule['edge']} edge wanted, elsewhere: {wrong[:4]}")
    unmatched = sorted({pin["name"] for pin in facts["pins"] if not any(re.fullmatch(rule["name"], pin["name"]) for rule in goal.get("pins", []))})
    judge("pins/listed", not unmatched, f"pins that no rule places: {unmatched[:6]}")

    if "channel_max_um" in goal:
        blocks = [inst for inst in macros if re.fullmatch(goal["partition_name"], inst["name"])]
        gaps = []
        for a in blocks:
            for b in blocks:
                if a is b:
                    continue
                if a["box"][2] <= b["box"][0] and min(a["box"][3], b["box"][3]) > max(a["box"][1], b["box"][1]):
                    gaps.append((b["box"][0] - a["box"][2], a["name"], b["name"]))
                if a["box"][3] <= b["box"][1] and min(a["box"][2], b["box"][2]) > max(a["box"][0], b["box"][0]):
                    gaps.append((b["box"][1] - a["box"][3], a["name"], b["name"]))
        nearest = {}
        for gap, a, b in gaps:
            nearest[a] = min(nearest.get(a, (1e9,)), (gap, b))
        wide = [f"{a}-{b} {gap:.1f} um" for a, (gap, b) in nearest.items() if gap > goal["channel_max_um"]]
        judge("channels", bool(gaps) and not wide, f"{len(nearest)} neighbouring partitions, channels over {goal['channel_max_um']} um: {wide[:4]}")

    for name, wanted in goal.get("settings", {}).items():
        value = settings.get(name)
        judge(f"settings/{name}", value == wanted, f"{value}, wanted {wanted}")

    chains = facts.get("chains")
    if chains is None:
        lines.append(f"skipped chains: no scan chains in this database yet (target {goal['chains']} chains within {goal['chain_balance_pct']}%)")
    else:
        lengths = [len(chain) for chain in chains]
        judge("chains/count", len(lengths) == goal["chains"], f"{len(lengths)} chains")
        spread = 100.0 * (max(lengths) - min(lengths)) / max(1, min(lengths)) if lengths else 100.0
        judge("chains/balance", spread <= goal["chain_balance_pct"], f"longest {max(lengths, default=0)}, shortest {min(lengths, default=0)}")
    return failures, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--odb")
    parser.add_argument("--facts")
    parser.add_argument("--write-facts")
    parser.add_argument("--stage", choices=["floorplan", "placement"], default="placement")
    arguments = parser.parse_args()
    targets = tomllib.loads(TARGETS.read_text())
    if arguments.level not in targets:
        sys.exit(f"no targets for level {arguments.level}")
    if arguments.odb:
        facts = facts_from_odb(arguments.odb)
        settings = {name: flow_setting(arguments.level, name) for name in targets[arguments.level].get("settings", {})}
        facts["settings"] = settings
    elif arguments.facts:
        facts = json.loads(Path(arguments.facts).read_text())
        settings = facts.get("settings", {})
    else:
        sys.exit("give --odb or --facts")
    if arguments.write_facts:
        Path(arguments.write_facts).write_text(json.dumps(facts))
    failures, lines = check(arguments.level, facts, targets, settings, arguments.stage)
    print("\n".join(lines))
    print(f"{arguments.level}: {len(failures)} floorplan checks failed" if failures else f"{arguments.level}: floorplan checks pass")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
