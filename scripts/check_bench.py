#!/usr/bin/env python3

import argparse
import json
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PAGE_CYCLES_MAX = 450
HIT_FIRST_BEAT_MAX = 8
CHANNELS = 8

# counts each demand hit from the edge that accepts it to the edge that samples its first beat, at the top's ports,
# as the bench counts them. Hits still open when rst_n is released are dropped, as the partition drops them.
MONITOR = """\
module rpe_check_hit_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic [7:0] req_valid,
  input logic [7:0] req_ready,
  input logic [7:0] rsp_valid,
  input logic [7:0] rsp_last
);
  longint cycle = 0;
  longint accepted [8][$];
  bit     second [8];
  bit     was_reset = 1'b0;
  longint worst = -1;
  longint responses = 0;
  longint unmatched = 0;
  longint dropped = 0;
  longint latency;

  always @(posedge clk) begin
    cycle++;
    for (int k = 0; k < 8; k++) begin
      if (rsp_valid[k]) begin
        if (second[k])
          second[k] = 1'b0;
        else if (accepted[k].size() == 0)
          unmatched++;
        else begin
          latency = cycle - accepted[k].pop_front();
          responses++;
          if (latency > worst)
            worst = latency;
          second[k] = !rsp_last[k];
        end
      end
      if (req_valid[k] && req_ready[k])
        accepted[k].push_back(cycle);
    end
    if (!rst_n)
      was_reset = 1'b1;
    else if (was_reset) begin
      was_reset = 1'b0;
      for (int k = 0; k < 8; k++) begin
        dropped += accepted[k].size();
        accepted[k].delete();
        second[k] = 1'b0;
      end
    end
  end

  final begin
    $display("FIGURE hit_first_beat_max %0d", worst);
    $display("FIGURE hit_responses %0d", responses);
    $display("FIGURE hit_unmatched %0d", unmatched);
    $display("FIGURE hit_dropped_in_reset %0d", dropped);
  end
endmodule

bind sayama_rpe rpe_check_hit_monitor u_check_hit_monitor (
  .clk       (clk),
  .rst_n     (rst_n),
  .req_valid ({req_valid}),
  .req_ready ({req_ready}),
  .rsp_valid ({rsp_valid}),
  .rsp_last  ({rsp_last})
);
"""


def ports(name):
    return ", ".join(f"ch{k}_hit_{name}" for k in reversed(range(CHANNELS)))


# the top's bench with the hit monitor bound in, built as sign-off builds it, and every run once
def run_bench(out, jobs):
    design = json.loads((ROOT / "designs/sayama_rpe.json").read_text())
    config = tomllib.loads((ROOT / "signoff/sayama_rpe.toml").read_text())
    models = [model for macro in config.get("macro", []) for model in macro.get("model", [])]
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    out.mkdir(parents=True, exist_ok=True)
    monitor = out / "hit_monitor.sv"
    text = MONITOR
    for name in ("req_valid", "req_ready", "rsp_valid", "rsp_last"):
        text = text.replace("{" + name + "}", "{" + ports(name) + "}")
    monitor.write_text(text)
    for stale in out.glob("run.*.log"):
        stale.unlink()

    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "--x-initial", "unique", "--x-assign", "unique", "--top-module", bench["top"], "--Mdir", str(out / "obj"),
               "-o", "bench", "-j", str(jobs), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1"]
    command += [f"-I{ROOT / path}" for path in ("tb", "rtl")]
    command += [str(ROOT / path) for path in models + design["files"] + bench["files"]] + [str(monitor)]
    with open(out / "build.log", "w") as log:
        built = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        print(f"FAIL bench/build verilator exit {built.returncode} limit 0  see {out / 'build.log'}")
        return []

    logs = []
    for plusargs in bench["plusargs"]:
        name = ",".join(argument.lstrip("+") for argument in plusargs.split())[:120].replace("/", "_")
        log_path = out / f"run.{name}.log"
        arguments = [str(out / "obj" / "bench"), "+verilator+seed+1", *plusargs.split(), f"+period_ns={period}"]
        with open(log_path, "w") as log:
            try:
                done = subprocess.run(arguments, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=bench["seconds"] * 5)
                log.write(f"\nexit {done.returncode}\n")
            except subprocess.TimeoutExpired:
                log.write("\ntimed out\n")
        logs.append(log_path)
    return logs


def passed(text):
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    return bool(verdicts) and verdicts[-1] == "BENCH PASS" and "BENCH FAIL" not in verdicts


def figures(text):
    found = {}
    for match in re.finditer(r"(?m)^FIGURE (\S+) (-?\d+)\s*$", text):
        found.setdefault(match[1], []).append(int(match[2]))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="store_true", help="build and run the bench with Verilator under build/checks/bench")
    parser.add_argument("--logs", nargs="*", default=[], help="bench logs to read instead")
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()

    if arguments.run:
        logs = run_bench(ROOT / "build/checks/bench", arguments.jobs)
    else:
        logs = [Path(path) for path in arguments.logs]
    if not logs:
        print("FAIL bench/logs none limit at least one bench log")
        sys.exit(1)

    failures = 0

    def line(ok, name, figure, limit, detail=""):
        nonlocal failures
        print(f"{'PASS' if ok else 'FAIL'} {name} {figure} limit {limit}" + (f"  {detail}" if detail else ""))
        failures += not ok

    page, hits = [], []
    for path in logs:
        if not path.is_file():
            line(False, "bench/log", "missing", "a readable log", str(path))
            continue
        text = path.read_text(errors="replace")
        found = figures(text)
        # each run built here carries the monitor, so a run without its lines ended early
        if arguments.run and ("hit_responses" not in found or not passed(text)):
            line(False, "bench/run", "no BENCH PASS or no monitor lines", "both", path.name)
            continue
        if not found:
            continue
        if not passed(text):
            line(False, "bench/run", "no BENCH PASS", "BENCH PASS as the verdict", f"{path.name} prints figures but did not pass")
            continue
        page += [(value, path.name) for value in found.get("page_cycles", [])]
        keys = ("hit_first_beat_max", "hit_responses", "hit_unmatched")
        if any(key in found for key in keys):
            if not all(key in found for key in keys):
                line(False, "bench/hit_lines", "incomplete", " ".join(keys), path.name)
                continue
            hits.append((found["hit_first_beat_max"][-1], found["hit_responses"][-1], found["hit_unmatched"][-1], path.name))

    if page:
        worst, where = max(page)
        line(worst <= PAGE_CYCLES_MAX, "bench/page_cycles", worst, f"<= {PAGE_CYCLES_MAX}", f"from {where}")
    else:
        line(False, "bench/page_cycles", "no 'FIGURE page_cycles' line", f"<= {PAGE_CYCLES_MAX}", f"in {len(logs)} logs")

    responses = sum(item[1] for item in hits)
    unmatched = sum(item[2] for item in hits)
    if not hits or responses == 0:
        line(False, "bench/hit_first_beat", "no 'FIGURE hit_first_beat_max' line with responses", f"<= {HIT_FIRST_BEAT_MAX} cycles",
             f"in {len(logs)} logs")
    else:
        worst = max(hits)
        line(worst[0] <= HIT_FIRST_BEAT_MAX, "bench/hit_first_beat", f"{worst[0]} cycles", f"<= {HIT_FIRST_BEAT_MAX} cycles",
             f"worst of {responses} responses over {len(hits)} runs, worst in {worst[3]}")
        line(unmatched == 0, "bench/hit_pairing", f"{unmatched} responses without an open request", "0")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
