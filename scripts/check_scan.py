#!/usr/bin/env python3

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TARGETS = ROOT / "scripts" / "floorplan_targets.toml"
STAGE_OF_FILE = {"3_1_global": "placement", "3_place": "placement", "4_cts": "cts", "5_route": "route", "6_final": "final"}

FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
SCAN_FLOP = re.compile(r"^SDFH")
LATCH = re.compile(r"^(DLL|DHL)")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB\d|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


# connectivity of one block, read through buffers and inverters
class Netlist:
    def __init__(self, partition_name):
        self.partition_name = re.compile(partition_name) if partition_name else None
        self.roots = {}

    def is_partition(self, inst):
        return self.partition_name is not None and inst.getMaster().isBlock() and self.partition_name.fullmatch(inst.getName())

    # input pins and output ports that a net reaches
    def sinks(self, net):
        found, frontier, seen = [], [net], set()
        while frontier:
            net = frontier.pop()
            if net is None or net.getId() in seen:
                continue
            seen.add(net.getId())
            for term in net.getBTerms():
                if term.getIoType() == "OUTPUT":
                    found.append(("port", term))
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                if PASS_THROUGH.match(master):
                    output = next((other for other in inst.getITerms() if other.isOutputSignal()), None)
                    if output is not None:
                        frontier.append(output.getNet())
                    continue
                found.append(("pin", iterm))
        return found

    # sequential pins and ports that a net reaches through at most depth logic gates
    def cone(self, net, depth=2):
        found = []
        for kind, term in self.sinks(net):
            if kind == "port":
                found.append(term.getName())
                continue
            inst = term.getInst()
            master = inst.getMaster()
            outputs = [other for other in inst.getITerms() if other.isOutputSignal()]
            if depth > 0 and not master.isBlock() and not FLOP.match(master.getName()) and not LATCH.match(master.getName()) \
                    and not CLOCK_GATE.match(master.getName()) and len(outputs) == 1:
                found += self.cone(outputs[0].getNet(), depth - 1)
            else:
                found.append(f"{inst.getName()}/{term.getMTerm().getName()}")
        return found

    # the port or cell output that a clock or enable net comes from, through clock gates too
    def root(self, net):
        if net is None:
            return "unconnected"
        start = net.getId()
        if start in self.roots:
            return self.roots[start]
        seen = set()
        while True:
            if net.getId() in seen:
                result = f"loop at {net.getName()}"
                break
            seen.add(net.getId())
            ports = [term for term in net.getBTerms() if term.getIoType() == "INPUT"]
            if ports:
                result = ports[0].getName()
                break
            driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
            if driver is None:
                result = f"undriven {net.getName()}"
                break
            inst = driver.getInst()
            master = inst.getMaster().getName()
            if PASS_THROUGH.match(master):
                source = next((iterm for iterm in inst.getITerms() if iterm.isInputSignal()), None)
            elif CLOCK_GATE.match(master):
                source = inst.findITerm("CLK")
            else:
                result = f"{inst.getName()}/{driver.getMTerm().getName()}"
                break
            net = source.getNet() if source is not None else None
            if net is None:
                result = f"unconnected input of {inst.getName()}"
                break
        self.roots[start] = result
        return result

    # the cell output or input port behind a net, through buffers and inverters, with the net that it drives
    def driver(self, net):
        seen = set()
        while net is not None and net.getId() not in seen:
            seen.add(net.getId())
            ports = [term for term in net.getBTerms() if term.getIoType() == "INPUT"]
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if len(ports) + len(drivers) != 1:
                return {"pin": f"{len(ports) + len(drivers)} drivers on {net.getName()}", "master": None}, net
            if ports:
                return {"pin": ports[0].getName(), "master": "port"}, net
            inst = drivers[0].getInst()
            master = inst.getMaster().getName()
            if not PASS_THROUGH.match(master):
                found = {"pin": f"{inst.getName()}/{drivers[0].getMTerm().getName()}", "master": master}
                if self.is_partition(inst):
                    found["partition"] = True
                return found, net
            source = next((iterm for iterm in inst.getITerms() if iterm.isInputSignal()), None)
            net = source.getNet() if source is not None else None
        return {"pin": "loop" if net is not None else "unconnected", "master": None}, net

    def clock_of(self, inst):
        if self.is_partition(inst):
            return f"partition {inst.getName()}"
        pin = inst.findITerm("CLK")
        return self.root(pin.getNet()) if pin is not None else "no clock pin"


def bus_index(name, bus):
    match = re.fullmatch(rf"{bus}\\?\[(\d+)\\?\]", name)
    return int(match[1]) if match else None


def trace(block, goal):
    netlist = Netlist(goal.get("partition_name"))
    sync_first = re.compile(goal["sync_first_stage"])
    ports_in = {bus_index(term.getName(), "scan_in"): term for term in block.getBTerms() if bus_index(term.getName(), "scan_in") is not None}
    ports_out = {bus_index(term.getName(), "scan_out"): term for term in block.getBTerms() if bus_index(term.getName(), "scan_out") is not None}
    facts = {"scan_in": len(ports_in), "scan_out": len(ports_out), "chains": [], "off_chain": [], "enables": []}

    def element(iterm):
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        if netlist.is_partition(inst) and bus_index(pin, "scan_in") is not None:
            number = re.search(r"\[(\d+)\\?\]", inst.getName())
            return {"kind": "partition", "name": inst.getName(), "master": master, "partition": int(number[1]) if number else None,
                    "chain": bus_index(pin, "scan_in"), "tree": netlist.clock_of(inst)}, inst.findITerm(pin.replace("scan_in", "scan_out"))
        if SCAN_FLOP.match(master) and pin == "SI":
            return {"kind": "flop", "name": inst.getName(), "master": master, "tree": netlist.clock_of(inst)}, inst.findITerm("QN")
        if LATCH.match(master) and pin == "D":
            return {"kind": "latch", "name": inst.getName(), "master": master, "tree": netlist.clock_of(inst)}, inst.findITerm("Q")
        return None, None

    on_chain = set()
    for index in sorted(set(ports_in) | set(ports_out)):
        chain = {"index": index, "elements": [], "end": None, "error": None}
        facts["chains"].append(chain)
        if index not in ports_in:
            chain["error"] = f"scan_out[{index}] has no scan_in"
            continue
        net = ports_in[index].getNet()
        while True:
            if net is None:
                chain["error"] = "unconnected output"
                break
            targets = []
            for kind, term in netlist.sinks(net):
                if kind == "port":
                    if bus_index(term.getName(), "scan_out") is not None:
                        targets.append(("end", term.getName(), None))
                    continue
                described, output = element(term)
                if described is not None:
                    targets.append(("element", described, output))
            if not targets:
                chain["error"] = f"net {net.getName()} reaches no scan input and no scan_out"
                break
            if len(targets) > 1:
                chain["error"] = f"net {net.getName()} forks to " + ", ".join(target[1] if target[0] == "end" else target[1]["name"] for target in targets[:3])
                break
            kind, described, output = targets[0]
            if kind == "end":
                chain["end"] = described
                break
            if described["kind"] == "partition":
                key = (described["name"], described["chain"])
            else:
                key = described["name"]
            if key in on_chain:
                chain["error"] = f"{described['name']} reached twice"
                break
            on_chain.add(key)
            inst = block.findInst(described["name"])
            if described["kind"] == "flop" and sync_first.fullmatch(described["name"]):
                # the second stage's reset gate may stand between the stages
                sinks = netlist.cone(output.getNet())
                seconds = sorted({sink.rsplit("/", 1)[0] for sink in sinks if sink.endswith("/D")})
                described["sync"] = {"sinks": sinks, "second": seconds}
            if described["kind"] == "flop":
                enable = inst.findITerm("SE")
                described["enable"] = netlist.root(enable.getNet() if enable is not None else None)
            chain["elements"].append(described)
            net = output.getNet() if output is not None else None

    facts["isolation"] = isolation(block, netlist, ports_in, ports_out)

    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if FLOP.match(master) and inst.getName() not in on_chain:
            facts["off_chain"].append({"name": inst.getName(), "master": master, "tree": netlist.clock_of(inst)})
        if CLOCK_GATE.match(master):
            enable = inst.findITerm("SE")
            facts["enables"].append({"name": inst.getName(), "root": netlist.root(enable.getNet() if enable is not None else None)})
    return facts


# what the scan inputs and outputs reach, which the false paths of the modes without scan rely on
def isolation(block, netlist, ports_in, ports_out):
    def described(kind, term):
        if kind == "port":
            return {"port": term.getName()}
        inst = term.getInst()
        sink = {"pin": f"{inst.getName()}/{term.getMTerm().getName()}", "master": inst.getMaster().getName()}
        if SCAN_FLOP.match(sink["master"]) and term.getMTerm().getName() == "SI":
            enable = inst.findITerm("SE")
            sink["enable"] = netlist.root(enable.getNet() if enable is not None else None)
        return sink

    def entry(name, net):
        driver, source = netlist.driver(net)
        start = source if source is not None else net
        sinks = netlist.sinks(start) if start is not None else []
        return {"name": name, "driver": driver, "sinks": [described(kind, term) for kind, term in sinks]}

    facts = {"scan_in": [], "partition_scan_in": [], "scan_out": []}
    facts["scan_in"] = [entry(term.getName(), term.getNet()) for _, term in sorted(ports_in.items())]
    facts["scan_out"] = [entry(term.getName(), term.getNet()) for _, term in sorted(ports_out.items())]
    if netlist.partition_name is None:
        return facts
    for inst in block.getInsts():
        if not netlist.is_partition(inst):
            continue
        for iterm in inst.getITerms():
            if bus_index(iterm.getMTerm().getName(), "scan_in") is not None:
                facts["partition_scan_in"].append(entry(f"{inst.getName()}/{iterm.getMTerm().getName()}", iterm.getNet()))
    return facts


def facts_from_odb(path, goal):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    facts = trace(db.getChip().getBlock(), goal)
    facts["odb"] = str(path)
    facts["stage"] = STAGE_OF_FILE.get(Path(path).stem)
    return facts


class Verdict:
    def __init__(self):
        self.lines, self.failures = [], []

    def judge(self, name, ok, figure, limit, detail=""):
        self.lines.append(f"{'PASS' if ok else 'FAIL'} {name} {figure} limit {limit}" + (f"  {detail}" if detail else ""))
        if not ok:
            self.failures.append(name)


def spread(lengths):
    return 100.0 * (max(lengths) - min(lengths)) / min(lengths) if lengths and min(lengths) > 0 else None


def check(facts, goal, verdict):
    count = goal["chains"]
    balance = goal["chain_balance_pct"]
    verdict.judge("scan/ports", facts["scan_in"] == count and facts["scan_out"] == count,
                  f"{facts['scan_in']} scan_in and {facts['scan_out']} scan_out", count)

    chains = facts["chains"]
    broken = [f"{chain['index']}: {chain['error']}" for chain in chains if chain["error"]]
    crossed = [f"{chain['index']}->{chain['end']}" for chain in chains if chain["end"] and bus_index(chain["end"], "scan_out") != chain["index"]]
    whole = [chain for chain in chains if not chain["error"] and chain["end"] and bus_index(chain["end"], "scan_out") == chain["index"]]
    verdict.judge("chains/traced", len(whole) == count, f"{len(whole)} chains from scan_in[i] to scan_out[i]", count,
                  "; ".join(broken[:3] + crossed[:3]))

    def flops(chain, top_only=False):
        elements = chain["elements"]
        if top_only:
            elements = elements[:next((i for i, item in enumerate(elements) if item["kind"] == "partition"), len(elements))]
        return sum(1 for item in elements if item["kind"] == "flop")

    partitioned = any(item["kind"] == "partition" for chain in chains for item in chain["elements"])
    lengths = [flops(chain, top_only=partitioned) for chain in whole]
    figure = spread(lengths)
    verdict.judge("chains/balance", figure is not None and figure <= balance and len(whole) == count,
                  f"{figure:.2f}%" if figure is not None else "no chains", f"<= {balance}%",
                  f"longest {max(lengths, default=0)} and shortest {min(lengths, default=0)} flops over {len(lengths)} chains")

    # every chain ends in a lockup latch on the clock of its last flop
    lockup = re.compile(goal["lockup_cell"])
    unlatched = []
    for chain in whole:
        elements = chain["elements"]
        if partitioned:
            elements = elements[:next((i for i, item in enumerate(elements) if item["kind"] == "partition"), len(elements))]
        last_flop = next((item for item in reversed(elements) if item["kind"] == "flop"), None)
        tail = elements[-1] if elements else None
        if tail is None or not lockup.fullmatch(tail["master"]):
            unlatched.append(f"{chain['index']}: ends on " + (f"{tail['name']} ({tail['master']})" if tail else "nothing"))
        elif last_flop is not None and tail["tree"] != last_flop["tree"]:
            unlatched.append(f"{chain['index']}: latch on {tail['tree']}, last flop on {last_flop['tree']}")
    verdict.judge("chains/end_latch", not unlatched and bool(whole),
                  f"{len(unlatched)} chains without a lockup latch at the end" if whole else "no whole chain", f"0, the latch {goal['lockup_cell']}",
                  "; ".join(unlatched[:3]))

    # a flop hands over to a flop, a partition or a latch of another clock tree only through a latch
    unlocked = []
    for chain in whole:
        elements = chain["elements"]
        for before, after in zip(elements, elements[1:]):
            if before["kind"] == "flop" and before["tree"] != after["tree"]:
                unlocked.append(f"{chain['index']}: {before['name']} ({before['tree']}) to {after['name']} ({after['tree']})")
    verdict.judge("chains/lockups", not unlocked and bool(whole),
                  f"{len(unlocked)} clock tree changes without a lockup latch" if whole else "no whole chain", "0",
                  "; ".join(unlocked[:3]))

    allowed = re.compile(goal["off_chain_clock"])
    left = [item for item in facts["off_chain"] if not allowed.fullmatch(item["tree"])]
    exempt = len(facts["off_chain"]) - len(left)
    verdict.judge("chains/coverage", not left, f"{len(left)} flops off every chain", "0",
                  f"{exempt} flops on {goal['off_chain_clock']} left off as the TAP's own" + (", off: " + " ".join(item["name"] for item in left[:4]) if left else ""))

    # a synchronizer's first stage is followed by its own second stage and drives nothing else
    wrong, checked, ending = [], 0, []
    for chain in whole:
        elements = chain["elements"]
        for position, item in enumerate(elements):
            if "sync" not in item:
                continue
            checked += 1
            after = elements[position + 1] if position + 1 < len(elements) else None
            seconds = item["sync"]["second"]
            owners = {sink.rsplit("/", 1)[0] for sink in item["sync"]["sinks"]}
            if after is None or after["kind"] != "flop":
                ending.append(f"{chain['index']}: {item['name']}")
            elif len(seconds) != 1 or after["name"] != seconds[0] or owners != {after["name"]}:
                wrong.append(f"{item['name']} then {after['name']}, drives {sorted(owners)[:3]}")
    verdict.judge("chains/sync_order", not wrong, f"{len(wrong)} of {checked} first stages not followed by their own second stage alone", "0",
                  "; ".join(wrong[:2]))
    verdict.judge("chains/sync_end", not ending, f"{len(ending)} chain segments end on a first stage", "0", "; ".join(ending[:2]))

    enables = [item for chain in whole for item in chain["elements"] if item["kind"] == "flop" and item.get("enable") != "scan_en"]
    gates = [item for item in facts["enables"] if item["root"] != "scan_en"]
    verdict.judge("scan/enable", not enables and not gates, f"{len(enables)} chain flops and {len(gates)} clock gates with SE not on scan_en", "0",
                  " ".join(f"{item['name']}:{item.get('enable', item.get('root'))}" for item in (enables + gates)[:3]))

    check_isolation(facts, goal, verdict)

    if partitioned or "channel_order" in goal:
        check_channels(facts, goal, whole, verdict)


def check_isolation(facts, goal, verdict):
    found = facts.get("isolation")
    if not found:
        verdict.judge("scan/isolated", False, "no isolation facts", "0", "the facts trace no scan_in or scan_out net")
        return

    def name(sink):
        if "port" in sink:
            return f"port {sink['port']}"
        return f"{sink['pin']} ({sink['master']}" + (f", SE on {sink['enable']}" if "enable" in sink and sink["enable"] != "scan_en" else "") + ")"

    stray, problems = [], []

    def driven(item):
        driver = item["driver"]
        if driver.get("master") is None:
            problems.append(f"{item['name']} has {driver['pin']}")
            return False
        return True

    # a scan input port reaches the SI pin of its chain's first flop and nothing else
    for item in found.get("scan_in", []):
        if driven(item) and (item["driver"]["master"] != "port" or item["driver"]["pin"] != item["name"]):
            problems.append(f"{item['name']} driven by {item['driver']['pin']}")
        first = next((sink for sink in item["sinks"] if "pin" in sink and SCAN_FLOP.match(sink["master"])
                      and sink["pin"].endswith("/SI") and sink.get("enable") == "scan_en"), None)
        if first is None:
            problems.append(f"{item['name']} reaches no SI pin with SE on scan_en")
        stray += [f"{item['name']} to {name(sink)}" for sink in item["sinks"] if sink is not first]

    # at the top, the net into a partition's scan input feeds that pin alone
    for item in found.get("partition_scan_in", []):
        driven(item)
        if not any(sink.get("pin") == item["name"] for sink in item["sinks"]):
            problems.append(f"{item['name']} not reached from its driver {item['driver']['pin']}")
        stray += [f"{item['name']} to {name(sink)}" for sink in item["sinks"] if sink.get("pin") != item["name"]]

    # a scan output is driven from a chain's last element and feeds the port alone
    lockup = re.compile(goal["lockup_cell"])
    for item in found.get("scan_out", []):
        driver = item["driver"]
        if driven(item):
            pin = driver["pin"].rsplit("/", 1)[-1]
            if not ((driver.get("partition") and bus_index(pin, "scan_out") is not None)
                    or (lockup.fullmatch(driver["master"]) and pin == "Q") or (SCAN_FLOP.match(driver["master"]) and pin == "QN")):
                problems.append(f"{item['name']} driven by {driver['pin']} ({driver['master']})")
        stray += [f"{item['name']} to {name(sink)}" for sink in item["sinks"] if sink.get("port") != item["name"]]

    if "channel_order" in goal:
        expected = {"scan_in": goal["chains"], "partition_scan_in": goal["chains"] * 2 * len(goal["channel_order"]),
                    "scan_out": goal["chains"]}
    else:
        expected = {"scan_in": goal["chains"], "scan_out": goal["chains"]}
    counts = {key: len(found.get(key, [])) for key in expected}
    problems += [f"{counts[key]} {key} nets, not {expected[key]}" for key in expected if counts[key] != expected[key]]
    figure = f"{len(stray)} stray sinks on " + " and ".join(f"{counts[key]} {key}" for key in expected) + " nets"
    if problems:
        figure += f", {len(problems)} other faults"
    verdict.judge("scan/isolated", not stray and not problems, figure, "0", "; ".join((stray + problems)[:4]))


def check_channels(facts, goal, whole, verdict):
    order = goal["channel_order"]
    misordered, stray = [], []
    for chain in whole:
        t = chain["index"]
        elements = chain["elements"]
        start = next((i for i, item in enumerate(elements) if item["kind"] == "partition"), len(elements))
        visited = [(item["partition"], item["chain"]) for item in elements[start:] if item["kind"] == "partition"]
        expected = [(k, c) for k in order for c in (2 * t, 2 * t + 1)]
        if visited != expected:
            misordered.append(f"{t}: " + " ".join(f"{k}.{c}" for k, c in visited[:6]))
        stray += [f"{t}: {item['name']}" for item in elements[start:] if item["kind"] == "flop"]
    verdict.judge("channels/order", not misordered and bool(whole),
                  f"{len(misordered)} channels out of order" if whole else "no whole channel", "0",
                  "; ".join([f"partitions {','.join(map(str, order))}, chains 2t and 2t+1 each"] + misordered[:2]))
    verdict.judge("channels/top_first", not stray, f"{len(stray)} top flops after a partition", "0", "; ".join(stray[:3]))

    lengths = facts.get("partition_chain_lengths")
    if not lengths:
        verdict.judge("channels/balance", False, "no partition chain lengths", f"<= {goal['chain_balance_pct']}%",
                      facts.get("partition_error", "the partition's database was not read"))
        return
    totals = []
    for chain in whole:
        total = sum(1 for item in chain["elements"] if item["kind"] == "flop")
        for item in chain["elements"]:
            if item["kind"] == "partition":
                total += lengths.get(str(item["chain"]), 0)
        totals.append(total)
    figure = spread(totals)
    verdict.judge("channels/balance", figure is not None and figure <= goal["chain_balance_pct"],
                  f"{figure:.2f}%" if figure is not None else "no channels", f"<= {goal['chain_balance_pct']}%",
                  f"longest {max(totals, default=0)} and shortest {min(totals, default=0)} flops, partition chains from {facts.get('partition_odb')}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--odb", help="default: build/flow/LEVEL/6_final.odb")
    parser.add_argument("--partition-odb", help="at the top, the partition's database for its chain lengths (default: its 6_final.odb)")
    parser.add_argument("--facts")
    parser.add_argument("--write-facts")
    arguments = parser.parse_args()
    targets = tomllib.loads(TARGETS.read_text())
    if arguments.level not in targets or "scan" not in targets[arguments.level]:
        sys.exit(f"no scan targets for level {arguments.level}")
    goal = targets[arguments.level]["scan"]

    if arguments.facts:
        source = Path(arguments.facts)
        if not source.is_file():
            print(f"FAIL input missing: {source}")
            sys.exit(1)
        facts = json.loads(source.read_text())
    else:
        source = Path(arguments.odb or ROOT / f"build/flow/{arguments.level}/6_final.odb")
        if not source.is_file():
            print(f"FAIL input missing: {source}")
            sys.exit(1)
        facts = facts_from_odb(source, goal)
        if "channel_order" in goal:
            partition = Path(arguments.partition_odb or ROOT / "build/flow/rpe_partition/6_final.odb")
            facts["partition_odb"] = str(partition)
            if partition.is_file():
                inner = facts_from_odb(partition, targets["rpe_partition"]["scan"])
                facts["partition_chain_lengths"] = {str(chain["index"]): sum(1 for item in chain["elements"] if item["kind"] == "flop")
                                                    for chain in inner["chains"] if not chain["error"] and chain["end"]}
            else:
                facts["partition_error"] = f"missing {partition}"
    if arguments.write_facts:
        Path(arguments.write_facts).write_text(json.dumps(facts, indent=1))

    stage = facts.get("stage") or "unknown"
    print(f"read {source} at stage {stage}" + ("" if stage == "final" else ", not the final database"))
    verdict = Verdict()
    check(facts, goal, verdict)
    print("\n".join(verdict.lines))
    print(f"{arguments.level}: {len(verdict.failures)} of {len(verdict.lines)} scan items failed" if verdict.failures
          else f"{arguments.level}: scan items pass")
    sys.exit(1 if verdict.failures else 0)


if __name__ == "__main__":
    main()
