"""Judges the hand-off views: their files, and the results of the tool sessions that read them back.

    python3 scripts/handoff_check.py files --handoff build/handoff
    python3 scripts/handoff_check.py sessions --work build/handoff_check
"""

import argparse
import csv
import hashlib
import re
import sys
from pathlib import Path

LEVELS = ["rpe_partition", "sayama_rpe"]
MODES = ["func", "bist", "shift", "capture", "tap"]
CORNERS = ["slow", "typical", "fast"]
SEQUENCES = ["scan_setup", "scan_exit", "bist_start", "bist_poll", "bist_results", "bist_clear", "bist_segments",
             "idcode"]
EDGES = {"north", "east", "south", "west"}

# messages that a read-back session may print, each with its reason; any other warning or error fails
ALLOWED = {
    "STA-1140": "the fakeram macros have one Liberty view, read again for every corner",
    "STA-1111": "the kit's fast SIMPLE RVT library gives some half-adder and XOR cells arcs that the slow one lacks",
    "STA-1212": "the kit's SIMPLE libraries hold timing groups related to an output pin, which OpenSTA skips",
    "ORD-2056": "a session with Liberty but no LEF of its own lists the kit cells that have no master",
}

failures = 0


def report(ok, item, detail=""):
    global failures
    failures += not ok
    print(f"{'PASS' if ok else 'FAIL'} {item}{'  ' + detail if detail else ''}")


def views(level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}_lvs.v", f"{level}.spef", f"{level}_pins.csv"]
    names += [f"{level}_{corner}.lib" for corner in CORNERS]
    names += [f"sdc/{mode}.sdc" for mode in MODES]
    return [f"{level}/{name}" for name in names]


def lef_pins(path, macro):
    """Signal pins of the macro with their directions, and its supply pins with their use."""
    signals, supplies = {}, {}
    name = None
    inside = False
    direction = use = None
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif inside and words[:2] == ["END", macro]:
            break
        elif inside and words[:1] == ["PIN"]:
            name, direction, use = words[1], None, "SIGNAL"
        elif inside and name and words[:1] == ["DIRECTION"]:
            direction = words[1].lower()
        elif inside and name and words[:1] == ["USE"]:
            use = words[1]
        elif inside and name and words == ["END", name]:
            if use in ("POWER", "GROUND"):
                supplies[name] = use
            else:
                signals[name] = direction
            name = None
    return signals, supplies


def liberty(path):
    """The library's name, its cells, the cell's signal pins and the mean of its cell_rise and cell_fall values."""
    text = path.read_text()
    library = re.search(r'^library\s*\(\s*"?([\w.]+)"?\s*\)', text, re.M)
    cells = re.findall(r'^\s*cell\s*\(\s*"?([\w.]+)"?\s*\)', text, re.M)
    pins = {name for name in re.findall(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)', text, re.M)} - {"VDD", "VSS"}
    delays = []
    for table in re.finditer(r'cell_(?:rise|fall)\s*\([^)]*\)\s*\{(.*?)\}', text, re.S):
        for values in re.findall(r'values\s*\((.*?)\)\s*;', table.group(1), re.S):
            delays += [float(number) for number in re.findall(r'-?\d+\.?\d*(?:[eE][-+]?\d+)?', values)]
    mean = sum(delays) / len(delays) if delays else None
    return (library.group(1) if library else None), cells, pins, mean


def check_sequence(path):
    """The grammar of the bench's TAP driver (tb/rpe_tb_tap.sv); returns the problems found."""
    problems = []
    decimal = re.compile(r"^\d{1,9}$")
    hexadecimal = re.compile(r"^[0-9a-fA-F]{1,64}$")
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        operation, operands = words[0], words[1:]
        usable = False
        if operation == "reset":
            usable = not operands
        elif operation == "idle":
            usable = len(operands) == 1 and bool(decimal.match(operands[0]))
        elif operation == "ir":
            usable = len(operands) == 1 and bool(hexadecimal.match(operands[0])) and int(operands[0], 16) < 16
        elif operation in ("dr", "poll"):
            counts = 1 if operation == "dr" else 3
            shapes = (3, 5) if operation == "dr" else (7,)
            usable = len(words) in shapes and all(decimal.match(word) for word in operands[:counts]) and \
                all(hexadecimal.match(word) for word in operands[counts:])
            if usable:
                length = int(operands[counts - 1])
                window = (1 << length) - 1
                usable = 1 <= length <= 256 and all(int(word, 16) & ~window == 0 for word in operands[counts:])
                if operation == "poll":
                    usable &= int(operands[0]) > 0
        if not usable:
            problems.append(f"line {number} does not parse: {line.strip()}")
    return problems


def check_files(handoff):
    required = [path for level in LEVELS for path in views(level)]
    required += [f"tap_sequences/{name}.seq" for name in SEQUENCES]
    missing = [path for path in required if not (handoff / path).is_file() or (handoff / path).stat().st_size == 0]
    report(not missing, "views/present", f"{len(required) - len(missing)} of {len(required)}"
           + (f", missing {' '.join(missing[:6])}" if missing else ""))

    # checksums written with the views
    sums = handoff / "SHA256SUMS"
    if not sums.is_file():
        report(False, "views/checksums", "no SHA256SUMS")
    else:
        listed, wrong = 0, []
        for line in sums.read_text().splitlines():
            match = re.match(r"^([0-9a-f]{64})  (.+)$", line)
            if not match:
                report(False, "views/checksums", f"unparsed line: {line}")
                wrong = None
                break
            listed += 1
            path = handoff / match.group(2)
            digest = hashlib.sha256()
            if path.is_file():
                with open(path, "rb") as stream:
                    for block in iter(lambda: stream.read(1 << 20), b""):
                        digest.update(block)
            if not path.is_file() or digest.hexdigest() != match.group(1):
                wrong.append(match.group(2))
        if wrong is not None:
            unlisted = sorted(set(required) - {line[66:] for line in sums.read_text().splitlines()})
            report(not wrong and not unlisted, "views/checksums",
                   f"{listed} files, {len(wrong)} changed{''.join(' ' + path for path in wrong[:4])}, "
                   f"{len(unlisted)} unlisted")

    for level in LEVELS:
        lef = handoff / level / f"{level}.lef"
        signals, supplies = lef_pins(lef, level) if lef.is_file() else ({}, {})
        report(bool(signals) and supplies == {"VDD": "POWER", "VSS": "GROUND"}, f"lef/{level}/pins",
               f"{len(signals)} signal pins, supplies {supplies}")

        table = handoff / level / f"{level}_pins.csv"
        if table.is_file():
            with open(table) as stream:
                rows = list(csv.DictReader(stream))
            names = {row.get("pin") for row in rows}
            bad = [row for row in rows if row.get("edge") not in EDGES or signals.get(row.get("pin")) != row.get("direction")]
            report(names == set(signals) and not bad and bool(rows), f"pins/{level}",
                   f"{len(rows)} rows for {len(names)} pins, LEF has {len(signals)}, {len(bad)} rows off the LEF or edges"
                   + (f" ({bad[0].get('pin')} first)" if bad else ""))
        else:
            report(False, f"pins/{level}", "no pin table")

        means = {}
        for corner in CORNERS:
            path = handoff / level / f"{level}_{corner}.lib"
            if not path.is_file():
                report(False, f"liberty/{level}/{corner}", "missing")
                continue
            library, cells, pins, mean = liberty(path)
            means[corner] = mean
            ok = library == f"{level}_{corner}" and cells == [level] and pins == set(signals) and mean is not None
            report(ok, f"liberty/{level}/{corner}", f"library {library}, cells {cells}, {len(pins)} pins against the "
                   f"LEF's {len(signals)}, mean cell delay {mean if mean is None else round(mean, 1)} ps")
        if len(means) == 3 and None not in means.values():
            report(means["slow"] > means["typical"] > means["fast"], f"liberty/{level}/corners",
                   "mean cell delay falls from slow to typical to fast: "
                   + ", ".join(f"{corner} {means[corner]:.1f}" for corner in CORNERS))

    for name in SEQUENCES:
        path = handoff / "tap_sequences" / f"{name}.seq"
        if path.is_file():
            problems = check_sequence(path)
            report(not problems, f"sequences/{name}", "; ".join(problems[:3]))


def session_lines(log):
    """Warnings and errors of a tool log that no entry of ALLOWED covers."""
    found = []
    for line in log.read_text(errors="replace").splitlines():
        match = re.match(r"^\[?(WARNING|ERROR|Warning|Error)\b", line) or re.match(r"^(Error|Warning)[: ]", line)
        if not match:
            continue
        tagged = re.match(r"^\[WARNING ([A-Z]+-\d+)\]", line)
        numbered = re.match(r"^Warning (\d+):", line)
        message = tagged.group(1) if tagged else f"STA-{numbered.group(1)}" if numbered else None
        if message in ALLOWED:
            continue
        found.append(line.strip())
    return found


def results(path):
    table = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition("\t")
        table[key] = value
    return table


def number(table, key):
    try:
        return float(table[key].split()[0])
    except (KeyError, IndexError, ValueError):
        return None


def check_sessions(work, only):
    sessions = sorted(path.parent for path in work.glob("*/session.marker"))
    expected = [f"lef_{level}_{kind}" for level in LEVELS for kind in ("netlist", "lvs")]
    expected += [f"sta_{level}_{mode}" for level in LEVELS for mode in MODES]
    expected += [f"gds_{level}" for level in LEVELS]
    if only:
        expected = [name for name in expected if re.fullmatch(only, name)]
    absent = sorted(set(expected) - {session.name for session in sessions})
    report(not absent, "sessions/started", f"{len(expected) - len(absent)} of {len(expected)}"
           + (f", none for {' '.join(absent)}" if absent else ""))

    tables = {}
    for session in sessions:
        name = session.name
        log = session / "session.log"
        rc = (session / "session.rc").read_text().strip() if (session / "session.rc").is_file() else "none"
        seconds = (session / "session.seconds").read_text().strip() if (session / "session.seconds").is_file() else "?"
        marker = (session / "session.marker").read_text().strip()
        text = log.read_text(errors="replace") if log.is_file() else ""
        stray = session_lines(log) if log.is_file() else ["no log"]
        result = session / "result.tsv"
        table = results(result) if result.is_file() else None
        ok = rc == "0" and marker in text and not stray and table is not None
        detail = f"{seconds} s"
        if rc != "0":
            detail += f", exit {rc}"
        if marker not in text:
            detail += ", no closing line"
        if stray:
            detail += f", {len(stray)} messages: {stray[0]}"
        if table is None:
            detail += ", no result"
        report(ok, f"session/{name}", detail)
        if table is not None:
            tables[name] = table

    for level in LEVELS:
        plain = tables.get(f"lef_{level}_netlist")
        lvs = tables.get(f"lef_{level}_lvs")
        if plain:
            mismatched = [key for key in ("ports_without_pin", "pins_without_port", "direction_mismatches", "shapeless_pins")
                          if number(plain, key) != 0]
            ok = not mismatched and plain.get("class") == "BLOCK" and (number(plain, "obstructions") or 0) > 0 \
                and plain.get("supply_pins") == "VDD:POWER VSS:GROUND" and (number(plain, "instances") or 0) > 0
            if level == "sayama_rpe":
                ok &= number(plain, "partition_instances") == 8
            report(ok, f"lef/{level}/netlist", f"{plain.get('ports')} ports against {plain.get('lef_signal_pins')} "
                   f"LEF pins, mismatched {mismatched}, class {plain.get('class')}, size {plain.get('size_um')} um, "
                   f"{plain.get('obstructions')} obstructions, supplies {plain.get('supply_pins')}, "
                   f"{plain.get('instances')} instances" + (f", {plain.get('partition_instances')} partitions"
                                                               if level == "sayama_rpe" else ""))
        if plain and lvs:
            logic = (number(lvs, "instances") or 0) - (number(lvs, "physical_instances") or 0)
            plain_logic = (number(plain, "instances") or 0) - (number(plain, "physical_instances") or 0)
            ok = number(lvs, "open_supply_pins") == 0 and (number(lvs, "physical_instances") or 0) > 0 \
                and logic == plain_logic
            report(ok, f"lef/{level}/lvs_netlist", f"{lvs.get('instances')} instances, "
                   f"{lvs.get('physical_instances')} without signal pins, {lvs.get('open_supply_pins')} open supply "
                   f"pins, {logic:.0f} logic instances against the netlist's {plain_logic:.0f}")

        for mode in MODES:
            table = tables.get(f"sta_{level}_{mode}")
            if table:
                ok = (number(table, "endpoints") or 0) > 0 and number(table, "unconstrained") == 0 \
                    and number(table, "setup_wns_ps") is not None \
                    and number(table, "hold_wns_ps") is not None and bool(table.get("clocks"))
                report(ok, f"timing/{level}/{mode}", f"clocks {table.get('clocks')}, {table.get('endpoints')} endpoints, "
                       f"{table.get('unconstrained')} unconstrained, setup {table.get('setup_wns_ps')} ps (slow), "
                       f"hold {table.get('hold_wns_ps')} ps (fast), {table.get('leaf_instances')} cells")

        table = tables.get(f"gds_{level}")
        if table:
            ok = table.get("tops") == level and table.get("top_cell") == level
            detail = f"top cells {table.get('tops')}, bbox {table.get('bbox_um')} um"
            if level == "sayama_rpe":
                ok &= table.get("block_cell") == "rpe_partition" and number(table, "block_placements") == 8 \
                    and table.get("block_matches_own_gds") == "yes" and (number(table, "block_child_cells") or 0) > 0
                detail += (f", rpe_partition {table.get('block_cell', 'missing')}, placed "
                           f"{table.get('block_placements', 0)} times, same as its own GDS: "
                           f"{table.get('block_matches_own_gds', 'not compared')}")
            lef = tables.get(f"lef_{level}_netlist")
            if lef and table.get("bbox_um") and lef.get("size_um"):
                box = [float(value) for value in table["bbox_um"].split()]
                size = [float(value) for value in lef["size_um"].split()]
                fits = abs(box[2] - box[0] - size[0]) < 0.01 and abs(box[3] - box[1] - size[1]) < 0.01
                ok &= fits
                detail += f", {'matches' if fits else 'differs from'} the LEF's {lef['size_um']} um"
            report(ok, f"gds/{level}", detail)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("phase", choices=["files", "sessions"])
    parser.add_argument("--handoff", type=Path, default=Path("build/handoff"))
    parser.add_argument("--work", type=Path, default=Path("build/handoff_check"))
    parser.add_argument("--only", help="the sessions that were started, as a regular expression")
    args = parser.parse_args()
    if args.phase == "files":
        if not args.handoff.is_dir():
            report(False, "views/present", f"no folder {args.handoff}")
        else:
            check_files(args.handoff)
    else:
        check_sessions(args.work, args.only)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
