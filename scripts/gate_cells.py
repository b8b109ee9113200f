#!/usr/bin/env python3
import argparse
import gzip
import re
import subprocess
import sys
from pathlib import Path

PLATFORM = Path("/opt/orfs/flow/platforms/asap7")
FLAVOURS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
GROUPS = ["SIMPLE", "AO", "OA", "INVBUF", "SEQ"]

# ENA is caught while CLK is low and gates the next high phase
CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def liberty_files(out):
    files = []
    for flavour in FLAVOURS:
        for group in GROUPS:
            found = sorted((PLATFORM / "lib/NLDM").glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"))
            if len(found) != 1:
                sys.exit(f"gate_cells: {len(found)} typical Liberty files for {group} {flavour}")
            source = found[0]
            target = out / "lib" / f"{group}_{flavour}.lib"
            target.parent.mkdir(parents=True, exist_ok=True)
            opener = gzip.open if source.suffix == ".gz" else open
            with opener(source, "rt") as text:
                target.write_text(text.read())
            files.append(target)
    return files


def lef_macros():
    macros = {}
    for flavour, tag in FLAVOURS.items():
        lef = PLATFORM / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef"
        name = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                macros[name] = []
            elif len(words) >= 2 and words[0] == "PIN" and name is not None:
                macros[name].append(words[1])
    return macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/gate/cells")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # functional cells from Liberty
    libs = liberty_files(out)
    script = " ".join(f"read_liberty -ignore_miss_func {lib};" for lib in libs)
    liberty_models = out / "asap7_liberty.v"
    subprocess.run(["yosys", "-q", "-l", str(out / "yosys.log"), "-p", f"{script} write_verilog -noattr {liberty_models}"],
                   check=True)
    modelled = set(re.findall(r"^module\s+(\S+)\s*\(", liberty_models.read_text(), re.M))

    # Liberty describes the clock gates by a statetable, which Yosys leaves out, and the taps,
    # fillers and decaps only in the LEFs
    extra = []
    gates = 0
    spacers = 0
    for lib in libs:
        for name in re.findall(r"^\s*cell\s*\(\s*\"?(ICG\w+)\"?\s*\)", lib.read_text(), re.M):
            if name not in modelled:
                extra.append(CLOCK_GATE.format(name=name))
                modelled.add(name)
                gates += 1
    for name, pins in lef_macros().items():
        if name in modelled:
            continue
        if set(pins) - {"VDD", "VSS"}:
            continue
        extra.append(f"module {name} ();\nendmodule\n")
        modelled.add(name)
        spacers += 1
    (out / "asap7_extra.v").write_text("".join(extra))
    if gates == 0:
        sys.exit("gate_cells: no clock gate found in Liberty")

    (out / "cells.txt").write_text("".join(f"{name}\n" for name in sorted(modelled)))
    print(f"gate_cells: {len(modelled)} cells, {gates} clock gates and {spacers} physical cells by hand, in {out}")


if __name__ == "__main__":
    main()
