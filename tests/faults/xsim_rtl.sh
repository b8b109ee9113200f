#!/bin/sh
# the four-state reset run of make xsim (tck held at 0), on the RTL instead of the netlists
set -e
work=build/faults/xsim_rtl
mkdir -p "$work"
files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/sayama_rpe.json"))["files"]))')
iverilog -g2012 -o "$work/sim.vvp" -s sayama_rpe_gate_tb tb/gate/fakeram7_icarus.v $files \
  tb/rpe_tb_tap.sv tb/gate/rpe_gate_scan.sv tb/gate/sayama_rpe_gate_tb.sv > "$work/build.log" 2>&1
vvp -n "$work/sim.vvp" +test=reset > "$work/sim.log" 2>&1
grep -v '^DATA' "$work/sim.log"
grep -qx 'GATE PASS' "$work/sim.log"
