#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "gate"
STAGES = ["6_final.v", "3_place.v"]
THREADS = 3
# -O1 builds the top model in 12 minutes instead of 18 with -Os, and its runs stay near a minute
VERILATOR_FLAGS = ["--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "--x-initial", "unique", "--x-assign", "unique",
                   "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0"]
MACRO_MODELS = ["models/fakeram7_128x64.sv", "models/fakeram7_64x256.sv"]
HARNESS = ["tb/rpe_tb_tap.sv", "tb/gate/rpe_gate_scan.sv"]


def fail(message):
    print(f"gate: {message}")
    sys.exit(1)


def run(command, log, timeout, cwd=ROOT):
    print("gate: " + " ".join(str(part) for part in command))
    with open(log, "w") as output:
        try:
            result = subprocess.run([str(part) for part in command], cwd=cwd, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"time-out after {timeout} s, see {log}")
    return result.returncode


def netlist(level, given=None):
    if given:
        path = Path(given)
        if not path.is_file():
            fail(f"no netlist {path}")
        return path
    for stage in STAGES:
        path = ROOT / "build" / "flow" / level / stage
        if path.is_file():
            return path
    fail(f"no netlist of {level}: none of {', '.join(STAGES)} in build/flow/{level}")


def cells():
    out = BUILD / "cells"
    if run([sys.executable, ROOT / "scripts" / "gate_cells.py", "--out", out], BUILD / "cells.log", 600) != 0:
        fail(f"cell models not written, see {BUILD / 'cells.log'}")
    return [out / "asap7_liberty.v", out / "asap7_extra.v"]


def chains(top, netlists, work):
    report = work / f"chains_{top}.json"
    if run([sys.executable, ROOT / "scripts" / "gate_chains.py", "--top", top, "--json", report, *netlists],
           work / f"chains_{top}.log", 600) != 0:
        fail(f"chains of {top} not counted, see {work / f'chains_{top}.log'}")
    return json.loads(report.read_text())["chains"]


def digest(files, extra):
    hashing = hashlib.sha256(" ".join(extra).encode())
    for path in files:
        hashing.update(Path(path).read_bytes())
    return hashing.hexdigest()


# the build is kept while its sources and flags are unchanged, because a top model takes many minutes
def verilate(top, sources, work, defines=()):
    work.mkdir(parents=True, exist_ok=True)
    binary = work / "obj" / "sim"
    flags = VERILATOR_FLAGS + [f"+define+{define}" for define in defines]
    stamp = work / "build.sha256"
    key = digest(sources, flags + [top])
    if binary.is_file() and stamp.is_file() and stamp.read_text() == key:
        print(f"gate: {binary} is up to date")
        return binary
    stamp.unlink(missing_ok=True)
    started = time.time()
    command = ["verilator", *flags, "--Mdir", work / "obj", "-j", str(THREADS), "--top-module", top, "-o", "sim",
               *sources]
    if run(command, work / "build.log", 7200) != 0 or not binary.is_file():
        fail(f"Verilator build of {top} failed, see {work / 'build.log'}")
    stamp.write_text(key)
    print(f"gate: built {top} in {time.time() - started:.0f} s")
    return binary


def simulate(command, log, timeout, pass_word):
    started = time.time()
    code = run(command, log, timeout)
    text = Path(log).read_text(errors="replace")
    print(f"gate: simulated in {time.time() - started:.0f} s, exit {code}")
    passed = code == 0 and pass_word in text.splitlines()
    return passed, text


def lengths(text):
    found = {}
    for chain, length in re.findall(r"^LENGTH (\d+) (-?\d+)$", text, re.M):
        found[int(chain)] = int(length)
    return found


def scan(args):
    level = args.level
    work = BUILD / f"scan_{level}{'_bad' if args.cut_chain is not None else ''}"
    work.mkdir(parents=True, exist_ok=True)
    partition = netlist("rpe_partition", args.partition)
    netlists = [partition] if level == "rpe_partition" else [partition, netlist("sayama_rpe", args.top)]
    counted = chains(level, netlists, work)

    # one link cut: the flop in the middle of the chain takes its scan input from a constant
    if args.cut_chain is not None:
        if level != "rpe_partition":
            fail("a cut link is made in the partition netlist only")
        link = cut_link(partition, args.cut_chain, work)
        (work / "cut.txt").write_text(f"chain {args.cut_chain}: SI of {link} tied low\n")
        netlists = [work / "rpe_partition_cut.v"]

    longest = max(chain["flops"] for chain in counted)
    limit = longest + 64
    sources = cells() + MACRO_MODELS + netlists + HARNESS
    if level == "rpe_partition":
        binary = verilate("rpe_partition_gate_tb", sources + ["tb/gate/rpe_partition_gate_tb.sv"], work)
        command = [binary, f"+limit={limit}"]
        word = "SCAN PASS"
    else:
        binary = verilate("sayama_rpe_gate_tb", sources + ["tb/gate/sayama_rpe_gate_tb.sv"], BUILD / "top_verilator")
        command = [binary, "+test=scan", f"+limit={limit}"]
        word = "GATE PASS"
    passed, text = simulate(command, work / "sim.log", 7200, word)
    measured = lengths(text)

    rows = []
    for chain in counted:
        index = chain["index"]
        simulated = measured.get(index)
        agree = simulated == chain["flops"]
        passed &= agree
        rows.append(f"{index:>5} {chain['flops']:>7} {chain['latches']:>8} {len(chain['hops']):>5} "
                    f"{simulated if simulated is not None else 'none':>10}  {'equal' if agree else 'DIFFERENT'}")
    if len(measured) != len(counted):
        passed = False
    spread = (longest / min(chain["flops"] for chain in counted) - 1) * 100
    lines = [f"scan flush of {level}: {', '.join(str(path) for path in netlists)}",
             "chain   flops  latches  hops  simulated",
             *rows,
             f"longest chain {spread:.2f}% over the shortest",
             *[line for line in text.splitlines() if line.startswith(("chain ", "TAP sequence", "tap sequence"))],
             "SCAN SIM PASS" if passed else "SCAN SIM FAIL"]
    (work / "report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return passed


def cut_link(partition, chain, work):
    flops = json.loads((work / "chains_rpe_partition.json").read_text())["chains"][chain]["flop_names"]
    victim = flops[len(flops) // 2]
    pattern = re.compile(r"(\s" + re.escape(victim) + r"\s*\([^;]*?)\.SI\(([^()]*)\)", re.S)
    cut, count = pattern.subn(lambda match: match.group(1) + ".SI(1'b0)", Path(partition).read_text(), count=1)
    if count != 1:
        fail(f"SI of {victim} not found in {partition}")
    (work / "rpe_partition_cut.v").write_text(cut)
    return victim


def force_net(top_netlist):
    text = Path(top_netlist).read_text()
    match = re.search(r"\\u_tap\.test_mode\$\S*\s*\(([^;]*)\);", text, re.S)
    if not match:
        fail(f"no TESTCTL flop (u_tap.test_mode) in {top_netlist}")
    output = re.search(r"\.QN\(\s*([^()\s]+)\s*\)", match.group(1))
    if not output or output.group(1).startswith("\\"):
        fail("the TESTCTL flop's output net is missing or has an escaped name")
    return f"dut.{output.group(1)}"


def xsim(args):
    work = BUILD / ("xsim_bad" if args.force_x else "xsim")
    work.mkdir(parents=True, exist_ok=True)
    top = netlist("sayama_rpe", args.top)
    partition = netlist("rpe_partition", args.partition)
    sources = cells() + ["tb/gate/fakeram7_icarus.v", partition, top] + HARNESS + ["tb/gate/sayama_rpe_gate_tb.sv"]
    defines = []
    if args.force_x:
        net = force_net(top)
        defines = [f"-DRPE_GATE_FORCE_X={net}"]
        (work / "forced.txt").write_text(f"{net} forced to X from time 0 (the QN of the TESTCTL flop)\n")
    started = time.time()
    if run(["iverilog", "-g2012", *defines, "-o", work / "sim.vvp", "-s", "sayama_rpe_gate_tb", *sources],
           work / "build.log", 3600) != 0:
        fail(f"Icarus build failed, see {work / 'build.log'}")
    print(f"gate: built in {time.time() - started:.0f} s")
    passed, text = simulate(["vvp", "-n", work / "sim.vvp", "+test=reset"], work / "sim.log", 3600, "GATE PASS")
    lines = [f"four-state reset of {top} with {partition}, tck held at 0",
             *[line for line in text.splitlines() if line.startswith(("control", "job_ready", "DATA", "reset:"))],
             "XSIM PASS" if passed else "XSIM FAIL"]
    (work / "report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return passed


def bist(args):
    work = BUILD / ("bist_bad" if args.broken else "bist")
    work.mkdir(parents=True, exist_ok=True)
    top = netlist("sayama_rpe", args.top)
    partition = netlist("rpe_partition", args.partition)
    sources = cells() + MACRO_MODELS + [partition, top] + HARNESS + ["tb/gate/sayama_rpe_gate_tb.sv"]
    binary = verilate("sayama_rpe_gate_tb", sources, BUILD / "top_verilator")
    command = [binary, "+test=bist", "+verilator+rand+reset+2", "+verilator+seed+7"]
    if args.broken:
        command += ["+break_macro=g_part[5].u_part.u_meta_bank1.u_macro", "+break_data=7"]
    passed, text = simulate(command, work / "sim.log", 3600, "GATE PASS")
    lines = [f"BIST of {top} with {partition}" + (", data bit 7 of g_part[5].u_part.u_meta_bank1 stuck at 0"
                                                  if args.broken else ""),
             *[line for line in text.splitlines()
               if line.startswith(("BIST", "partition", "top segment", "TAP sequence", "tap sequence", "job_ready",
                                   "bist:")) or " stuck at " in line],
             "BIST NETLIST PASS" if passed else "BIST NETLIST FAIL"]
    (work / "report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["scan", "xsim", "bist"])
    parser.add_argument("--level", choices=["rpe_partition", "sayama_rpe"], default="sayama_rpe")
    parser.add_argument("--top", help="top netlist instead of the newest stage's")
    parser.add_argument("--partition", help="partition netlist instead of the newest stage's")
    parser.add_argument("--cut-chain", type=int, help="scan: cut one link of this partition chain")
    parser.add_argument("--force-x", action="store_true", help="xsim: hold the TESTCTL flop at X")
    parser.add_argument("--broken", action="store_true", help="bist: one macro with a stuck data bit")
    args = parser.parse_args()
    BUILD.mkdir(parents=True, exist_ok=True)
    passed = {"scan": scan, "xsim": xsim, "bist": bist}[args.check](args)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
