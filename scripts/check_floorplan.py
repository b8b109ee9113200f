#!/usr/bin/env python3

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TARGETS = ROOT / "scripts" / "floorplan_targets.toml"

STAGES = ["floorplan", "placement", "cts", "route", "final"]
STAGE_OF_FILE = {"2_floorplan": "floorplan", "3_1_global": "placement", "3_place": "placement", "4_cts": "cts",
                 "5_route": "route", "6_final": "final"}
GROUPS = ["outline", "macros", "keepout", "pins", "channels", "layers", "settings", "slvt"]
SUPPLY = ("POWER", "GROUND")


def kind_of(master):
    name = master.getName()
    if master.isBlock():
        return "macro"
    if name.startswith("TAPCELL") or master.getType() in ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"):
        return "tap"
    if name.startswith("DECAP"):
        return "decap"
    if name.startswith("FILLER") or master.isFiller():
        return "filler"
    return "cell"


def facts_from_odb(path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()

    def box(rect):
        return [rect.xMin() / unit, rect.yMin() / unit, rect.xMax() / unit, rect.yMax() / unit]

    facts = {"odb": str(path), "stage": STAGE_OF_FILE.get(Path(path).stem), "die": box(block.getDieArea()),
             "core": box(block.getCoreArea()), "instances": [], "pins": [], "blockages": [], "obstructions": []}
    for inst in block.getInsts():
        master = inst.getMaster()
        facts["instances"].append({"name": inst.getName(), "master": master.getName(), "kind": kind_of(master),
                                   "orient": inst.getOrient(), "placed": inst.isPlaced(), "box": box(inst.getBBox()),
                                   "area": master.getWidth() * master.getHeight() / unit / unit})
    for term in block.getBTerms():
        if term.getSigType() in SUPPLY:
            continue
        for pin in term.getBPins():
            for shape in pin.getBoxes():
                facts["pins"].append({"name": term.getName(), "layer": shape.getTechLayer().getName(), "box": box(shape)})
    for obstruction in block.getObstructions():
        facts["obstructions"].append({"box": box(obstruction.getBBox()), "layer": obstruction.getBBox().getTechLayer().getName()})

    hard = []
    for blockage in block.getBlockages():
        rect = blockage.getBBox()
        facts["blockages"].append({"box": box(rect), "soft": blockage.isSoft(), "rows": [], "supply": [], "signal": []})
        if not blockage.isSoft():
            hard.append((facts["blockages"][-1], (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())))

    def touches(shape, area):
        return shape.xMax() > area[0] and shape.xMin() < area[2] and shape.yMax() > area[1] and shape.yMin() < area[3]

    # rows and supply shapes over each hard blockage, for the rails and grid across it
    for row in block.getRows():
        for entry, area in hard:
            if touches(row.getBBox(), area):
                entry["rows"].append(box(row.getBBox()))
    for net in block.getNets():
        if net.getSigType() not in SUPPLY:
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                for entry, area in hard:
                    if not touches(shape, area):
                        continue
                    item = {"net": net.getName(), "box": box(shape)}
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getBlockVia()
                        item.update(via=True, bottom=via.getBottomLayer().getName(), top=via.getTopLayer().getName())
                    else:
                        item.update(via=False, layer=shape.getTechLayer().getName(), shape=shape.getWireShapeType())
                    entry["supply"].append(item)

    # signal wiring: metal per layer, and what lies over a hard blockage
    layers, routed = {}, 0
    for net in block.getNets():
        if net.getSigType() in SUPPLY or net.getWire() is None:
            continue
        routed += 1
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            segment = odb.dbWirePathShape()
            while paths.getNextShape(segment):
                shape = segment.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    metals = [via.getBottomLayer().getName(), via.getTopLayer().getName()]
                else:
                    metals = [shape.getTechLayer().getName()]
                for metal in metals:
                    layers[metal] = layers.get(metal, 0) + 1
                for entry, area in hard:
                    if touches(shape, area):
                        entry["signal"].append({"net": net.getName(), "layers": metals, "box": box(shape)})
    facts["signal_layers"] = layers
    facts["routed_nets"] = routed
    return facts


# the last assignment of a make variable in the level's flow settings
def flow_setting(level, name):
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


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match[1]) if match else None


def threshold(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match[1]] if match else None


class Verdict:
    def __init__(self):
        self.lines, self.failures, self.skipped = [], [], []

    def judge(self, name, ok, figure, limit, detail=""):
        self.lines.append(f"{'PASS' if ok else 'FAIL'} {name} {figure} limit {limit}" + (f"  {detail}" if detail else ""))
        if not ok:
            self.failures.append(name)

    def missing(self, name, what):
        self.lines.append(f"FAIL {name} missing: {what}")
        self.failures.append(name)

    def skip(self, name, reason):
        self.lines.append(f"SKIP {name} not judged: {reason}")
        self.skipped.append(name)


def check_outline(facts, goal, stage, verdict):
    die, core = facts["die"], facts["core"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = max(width, height) / min(width, height)
    verdict.judge("aspect", abs(aspect - goal["aspect"]) <= goal["aspect_tolerance"], f"{aspect:.3f}:1",
                  f"{goal['aspect']} +- {goal['aspect_tolerance']}", f"die {width:.1f} x {height:.1f} um")

    placed = [inst for inst in facts["instances"] if inst["kind"] in ("cell", "macro", "tap")]
    # a floorplan places only its macros
    judged = [inst for inst in placed if stage != "floorplan" or inst["kind"] == "macro"]
    unplaced = [inst["name"] for inst in judged if not inst["placed"]]
    verdict.judge("placed", not unplaced, f"{len(unplaced)} of {len(judged)} unplaced", "0", " ".join(unplaced[:5]))

    if "utilization_pct" not in goal:
        return
    if stage == "floorplan":
        verdict.skip("utilization", "a floorplan has no placed cells")
        return
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * sum(inst["area"] for inst in placed) / core_area
    verdict.judge("utilization", abs(utilization - goal["utilization_pct"]) <= goal["utilization_tolerance"], f"{utilization:.1f}%",
                  f"{goal['utilization_pct']} +- {goal['utilization_tolerance']}%", "cells, taps and macros over the core; fill and decap cells left out")


def check_macros(facts, goal, verdict):
    core = facts["core"]
    for rule in goal.get("macro", []):
        found = [inst for inst in facts["instances"] if re.fullmatch(rule["name"], inst["name"])]
        verdict.judge(f"macro/{rule['what']}/count", len(found) == rule["count"], len(found), rule["count"])
        wrong = [f"{inst['name']}:{inst['orient']}" for inst in found if inst["orient"] != rule["orient"]]
        verdict.judge(f"macro/{rule['what']}/orient", not wrong, f"{len(wrong)} not {rule['orient']}", "0", " ".join(wrong[:4]))
        outside = [inst["name"] for inst in found if not (core[0] - 1e-3 <= inst["box"][0] and inst["box"][2] <= core[2] + 1e-3
                                                         and core[1] - 1e-3 <= inst["box"][1] and inst["box"][3] <= core[3] + 1e-3)]
        verdict.judge(f"macro/{rule['what']}/inside", not outside, f"{len(outside)} outside the core", "0", " ".join(outside[:4]))

    macros = [inst for inst in facts["instances"] if inst["kind"] == "macro"]
    clashes = [f"{a['name']}/{b['name']}" for i, a in enumerate(macros) for b in macros[i + 1:] if overlap(a["box"], b["box"])]
    verdict.judge("macro/overlap", not clashes, f"{len(clashes)} overlapping pairs", "0", " ".join(clashes[:3]))


# whether a shape runs across the whole area in x (along 0) or y (along 1)
def spans(item, area, along):
    low, high = (0, 2) if along == 0 else (1, 3)
    return item["box"][low] <= area[low] + 1e-3 and item["box"][high] >= area[high] - 1e-3


def check_keepout(facts, goal, stage, verdict):
    side = goal["keepout_um"]
    hard = [item for item in facts["blockages"] if not item["soft"]
            and abs(item["box"][2] - item["box"][0] - side) < 0.5 and abs(item["box"][3] - item["box"][1] - side) < 0.5]
    verdict.judge("keepout/placement", len(hard) == 1, f"{len(hard)} hard blockages of {side} x {side} um", "1",
                  " ".join(f"at ({item['box'][0]:.2f}, {item['box'][1]:.2f})" for item in hard))
    if len(hard) != 1:
        return
    keepout = hard[0]
    area = keepout["box"]

    core = facts["core"]
    centre = ((core[0] + core[2]) / 2, (core[1] + core[3]) / 2)
    middle = ((area[0] + area[2]) / 2, (area[1] + area[3]) / 2)
    offset = max(abs(middle[0] - centre[0]), abs(middle[1] - centre[1]))
    verdict.judge("keepout/off_centre", offset >= goal["keepout_min_offset_um"], f"{offset:.1f} um", f">= {goal['keepout_min_offset_um']} um",
                  "from the core's centre, larger of x and y")

    blocked = goal["keepout_blocked_layers"]
    layers = {item["layer"] for item in facts["obstructions"] if item["box"][0] <= area[0] + 0.1 and item["box"][2] >= area[2] - 0.1
              and item["box"][1] <= area[1] + 0.1 and item["box"][3] >= area[3] - 0.1}
    absent = [layer for layer in blocked if layer not in layers]
    verdict.judge("keepout/obstructions", not absent, f"{len(absent)} of {len(blocked)} layers unblocked", "0", " ".join(absent))

    if stage == "floorplan":
        verdict.skip("keepout/cells", "a floorplan has no placed cells")
    else:
        # fill and decap count here: nothing at all may stand in it
        inside = [inst["name"] for inst in facts["instances"] if inst["placed"] and overlap(inst["box"], area)]
        verdict.judge("keepout/cells", not inside, f"{len(inside)} instances", "0", " ".join(inside[:4]))

    if STAGES.index(stage) < STAGES.index("route"):
        verdict.skip("keepout/signal_wires", f"the {stage} database is not routed")
    elif "signal" not in keepout:
        verdict.missing("keepout/signal_wires", "no signal wiring in the facts")
    else:
        wires = [item for item in keepout["signal"] if set(item["layers"]) & set(blocked) and overlap(item["box"], area)]
        nets = sorted({item["net"] for item in wires})
        verdict.judge("keepout/signal_wires", not wires, f"{len(wires)} shapes of {len(nets)} nets on {'-'.join((blocked[0], blocked[-1]))}", "0",
                      " ".join(nets[:4]))

    if "supply" not in keepout or "rows" not in keepout:
        verdict.missing("keepout/rails", "no rows or supply shapes in the facts")
        return
    supply = keepout["supply"]

    # a rail runs along every row edge inside the keep-out, on each rail layer, from one side to the other
    edges = sorted({round(y, 3) for row in keepout["rows"] if row[0] <= area[0] + 1e-3 and row[2] >= area[2] - 1e-3
                    for y in (row[1], row[3]) if area[1] - 1e-3 <= y <= area[3] + 1e-3})
    broken = []
    for layer in goal["rail_layers"]:
        rails = [item for item in supply if not item["via"] and item["layer"] == layer and spans(item, area, 0)]
        for y in edges:
            if not any(item["box"][1] - 1e-3 <= y <= item["box"][3] + 1e-3 for item in rails):
                broken.append(f"{layer}@{y:.3f}")
    verdict.judge("keepout/rails", bool(edges) and not broken, f"{len(broken)} of {len(edges) * len(goal['rail_layers'])} rails broken or absent", "0",
                  f"{len(edges)} row edges on {' and '.join(goal['rail_layers'])}" + (", broken: " + " ".join(broken[:4]) if broken else ""))

    # every strap that reaches the keep-out crosses it, and each crossing of a strap and a rail of its own net keeps its via stack
    straps = [item for item in supply if not item["via"] and item["layer"] not in goal["rail_layers"] and item["shape"] == "STRIPE"]
    ending = [f"{item['net']}:{item['layer']}" for item in straps if not (spans(item, area, 0) or spans(item, area, 1))]
    verdict.judge("keepout/straps", bool(straps) and not ending, f"{len(ending)} of {len(straps)} straps end inside", "0",
                  " ".join(ending[:4]) if straps else "no strap reaches it")

    rail_top = goal["rail_layers"][-1]
    stacks = [item for item in supply if item["via"]]
    missing, crossings = [], 0
    for strap in straps:
        if not spans(strap, area, 1) or layer_number(strap["layer"]) is None:
            continue
        for rail in supply:
            if rail["via"] or rail["layer"] != rail_top or rail["net"] != strap["net"] or not spans(rail, area, 0):
                continue
            if not (area[1] - 1e-3 <= rail["box"][1] and rail["box"][3] <= area[3] + 1e-3):
                continue
            crossing = [strap["box"][0], rail["box"][1], strap["box"][2], rail["box"][3]]
            crossings += 1
            for level in range(layer_number(rail_top), layer_number(strap["layer"])):
                if not any(via["net"] == strap["net"] and via["bottom"] == f"M{level}" and overlap(via["box"], crossing) for via in stacks):
                    missing.append(f"{strap['net']}:M{level}@({crossing[0]:.2f},{crossing[1]:.2f})")
    verdict.judge("keepout/grid_vias", crossings > 0 and not missing, f"{len(missing)} vias missing at {crossings} crossings", "0",
                  "where a vertical strap crosses a rail of its net" + (", missing: " + " ".join(missing[:3]) if missing else ""))


def check_pins(facts, goal, verdict):
    die = facts["die"]
    for rule in goal.get("pins", []):
        named = [pin for pin in facts["pins"] if re.fullmatch(rule["name"], pin["name"])]
        verdict.judge(f"pins/{rule['what']}/present", bool(named), f"{len(named)} shapes", ">= 1", f"matching {rule['name']}")
        wrong = sorted({pin["name"] for pin in named if edge_of(pin["box"], die) != rule["edge"]})
        verdict.judge(f"pins/{rule['what']}/edge", not wrong, f"{len(wrong)} off the {rule['edge']} edge", "0", " ".join(wrong[:4]))
    unmatched = sorted({pin["name"] for pin in facts["pins"] if not any(re.fullmatch(rule["name"], pin["name"]) for rule in goal.get("pins", []))})
    verdict.judge("pins/listed", not unmatched, f"{len(unmatched)} pins without a rule", "0", " ".join(unmatched[:6]))


def check_channels(facts, goal, verdict):
    blocks = [inst for inst in facts["instances"] if inst["kind"] == "macro" and re.fullmatch(goal["partition_name"], inst["name"])]
    # the nearest neighbour east and north of each partition, among those that face it
    nearest = {}
    for a in blocks:
        for b in blocks:
            if a is b:
                continue
            if a["box"][2] <= b["box"][0] + 1e-3 and min(a["box"][3], b["box"][3]) > max(a["box"][1], b["box"][1]):
                key, gap = (a["name"], "east"), b["box"][0] - a["box"][2]
            elif a["box"][3] <= b["box"][1] + 1e-3 and min(a["box"][2], b["box"][2]) > max(a["box"][0], b["box"][0]):
                key, gap = (a["name"], "north"), b["box"][1] - a["box"][3]
            else:
                continue
            if gap < nearest.get(key, (1e9,))[0]:
                nearest[key] = (gap, b["name"])
    widest = max((gap for gap, _ in nearest.values()), default=None)
    wide = [f"{a}-{b}:{gap:.1f}" for (a, _), (gap, b) in nearest.items() if gap > goal["channel_max_um"] + 1e-3]
    verdict.judge("channels", len(nearest) == goal["channels"] and not wide,
                  f"{len(nearest)} channels, widest {widest:.1f} um" if widest is not None else "no channels",
                  f"{goal['channels']} channels <= {goal['channel_max_um']} um", " ".join(wide[:4]))


def check_layers(facts, goal, stage, verdict):
    top = layer_number(goal["top_signal_layer"])
    high = sorted({pin["layer"] for pin in facts["pins"] if (layer_number(pin["layer"]) or 0) > top})
    verdict.judge("layers/pins", not high, f"{len(high)} pin layers above {goal['top_signal_layer']}", "0", " ".join(high))
    if STAGES.index(stage) < STAGES.index("route"):
        verdict.skip("layers/signal_wires", f"the {stage} database is not routed")
        return
    if "signal_layers" not in facts:
        verdict.missing("layers/signal_wires", "no signal wiring in the facts")
        return
    used = facts["signal_layers"]
    if not facts.get("routed_nets") or not used:
        verdict.judge("layers/signal_wires", False, "no routed signal wire", f"up to {goal['top_signal_layer']}", f"stage {stage}")
        return
    highest = max(used, key=lambda name: layer_number(name) or 0)
    above = {name: count for name, count in used.items() if (layer_number(name) or 0) > top}
    verdict.judge("layers/signal_wires", not above, f"highest {highest}", f"{goal['top_signal_layer']}",
                  f"{facts['routed_nets']} routed nets " + " ".join(f"{name}:{count}" for name, count in sorted(above.items())))


def check_settings(goal, settings, verdict):
    for name, wanted in goal.get("settings", {}).items():
        value = settings.get(name)
        verdict.judge(f"settings/{name}", value == wanted, value, wanted)


def check_slvt(facts, goal, stage, verdict):
    counted = [inst for inst in facts["instances"] if inst["kind"] == "cell"]
    left_out = {}
    for inst in facts["instances"]:
        if inst["kind"] in ("tap", "filler", "decap"):
            left_out[inst["kind"]] = left_out.get(inst["kind"], 0) + 1
    flavours = {}
    for inst in counted:
        key = threshold(inst["master"]) or "other"
        flavours[key] = flavours.get(key, 0) + 1
    if not counted:
        verdict.judge("slvt/share", False, "no standard cells", f"<= {goal['slvt_max_pct']}%")
        return
    share = 100.0 * flavours.get("SLVT", 0) / len(counted)
    verdict.judge("slvt/share", share <= goal["slvt_max_pct"], f"{share:.1f}%", f"<= {goal['slvt_max_pct']}%",
                  f"of {len(counted)} standard cells at stage {stage} (" + ", ".join(f"{key} {value}" for key, value in sorted(flavours.items()))
                  + "), left out: " + (", ".join(f"{value} {key}" for key, value in sorted(left_out.items())) or "none") + ", macros and partitions")
    if flavours.get("other"):
        verdict.judge("slvt/flavour", False, f"{flavours['other']} cells of no threshold flavour", "0")


def check(level, facts, targets, settings, stage, only):
    goal = targets[level]
    verdict = Verdict()
    if "outline" in only:
        check_outline(facts, goal, stage, verdict)
    if "macros" in only:
        check_macros(facts, goal, verdict)
    if "keepout" in only and "keepout_um" in goal:
        check_keepout(facts, goal, stage, verdict)
    if "pins" in only:
        check_pins(facts, goal, verdict)
    if "channels" in only and "channel_max_um" in goal:
        check_channels(facts, goal, verdict)
    if "layers" in only:
        check_layers(facts, goal, stage, verdict)
    if "settings" in only:
        check_settings(goal, settings, verdict)
    if "slvt" in only:
        if stage == "floorplan":
            verdict.skip("slvt/share", "cells are judged once placed")
        else:
            check_slvt(facts, goal, stage, verdict)
    return verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--odb", help="default: build/flow/LEVEL/6_final.odb")
    parser.add_argument("--facts")
    parser.add_argument("--write-facts")
    parser.add_argument("--stage", choices=STAGES, help="default: from the database's file name, else final")
    parser.add_argument("--only", default=",".join(GROUPS), help="groups: " + ",".join(GROUPS))
    arguments = parser.parse_args()
    only = arguments.only.split(",")
    unknown = [group for group in only if group not in GROUPS]
    if unknown:
        sys.exit(f"unknown groups {unknown}")
    targets = tomllib.loads(TARGETS.read_text())
    if arguments.level not in targets:
        sys.exit(f"no targets for level {arguments.level}")

    if arguments.facts:
        source = arguments.facts
        if not Path(source).is_file():
            print(f"FAIL input missing: {source}")
            sys.exit(1)
        facts = json.loads(Path(source).read_text())
        settings = facts.get("settings", {})
    else:
        source = arguments.odb or f"build/flow/{arguments.level}/6_final.odb"
        if not (ROOT / source).is_file() and not Path(source).is_file():
            print(f"FAIL input missing: {source}")
            sys.exit(1)
        facts = facts_from_odb(source if Path(source).is_file() else ROOT / source)
        settings = {name: flow_setting(arguments.level, name) for name in targets[arguments.level].get("settings", {})}
        facts["settings"] = settings
    if arguments.write_facts:
        Path(arguments.write_facts).write_text(json.dumps(facts))

    stage = arguments.stage or facts.get("stage") or "final"
    final = stage == "final"
    print(f"read {source} at stage {stage}" + ("" if final else ", not the final database"))
    verdict = check(arguments.level, facts, targets, settings, stage, only)
    print("\n".join(verdict.lines))
    summary = f"{arguments.level}: {len(verdict.failures)} of {len(verdict.lines) - len(verdict.skipped)} floorplan items failed"
    if verdict.skipped:
        summary += f", {len(verdict.skipped)} not judged at stage {stage}"
    print(summary)
    sys.exit(1 if verdict.failures else 0)


if __name__ == "__main__":
    main()
