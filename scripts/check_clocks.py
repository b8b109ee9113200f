#!/usr/bin/env python3

import argparse
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TARGETS = ROOT / "scripts" / "floorplan_targets.toml"


def read_figures(path):
    figures = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        if "\t" not in line:
            raise ValueError(f"{path}:{number}: no tab in '{line}'")
        key, value = line.split("\t", 1)
        figures[key] = value
    return figures


def number(figures, key):
    return float(figures[key]) if key in figures else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--figures", help="written by check_clocks.tcl (default: build/checks/clocks_LEVEL.txt)")
    parser.add_argument("--partition-figures", help="at the top (default: build/checks/clocks_rpe_partition.txt)")
    arguments = parser.parse_args()
    goal = tomllib.loads(TARGETS.read_text())[arguments.level]["clocks"]
    path = Path(arguments.figures or ROOT / f"build/checks/clocks_{arguments.level}.txt")
    failures = 0

    def line(status, name, figure, limit, detail=""):
        nonlocal failures
        print(f"{status} {name} {figure} limit {limit}" + (f"  {detail}" if detail else ""))
        failures += status == "FAIL"

    try:
        figures = read_figures(path)
    except (OSError, ValueError) as error:
        line("FAIL", "clocks/input", "unreadable", "figures of check_clocks.tcl", str(error))
        sys.exit(1)
    if "error" in figures:
        line("FAIL", "clocks/input", "not measured", "figures of check_clocks.tcl", figures["error"])
        sys.exit(1)
    print(f"read {figures.get('odb')} with {figures.get('sdc')} at the {figures.get('corner')} corner, parasitics {figures.get('parasitics')}")

    # no limit is stated for the skew or insertion delay of one level, so these are reported only
    for clock in goal["names"]:
        key = f"clock|{clock}"
        registers = number(figures, f"{key}|registers")
        if not registers:
            line("FAIL", f"clocks/{clock}/registers", "none measured", ">= 1", "the clock reaches no register or is not defined")
            continue
        unmeasured = number(figures, f"{key}|unmeasured")
        if unmeasured is None or unmeasured > 0:
            line("FAIL", f"clocks/{clock}/measured", f"{unmeasured} registers without an arrival", "0")
        late = [number(figures, f"{key}|late|{side}") for side in ("min", "max", "mean")]
        early = number(figures, f"{key}|early|min")
        if None in late or early is None:
            line("FAIL", f"clocks/{clock}/figures", "missing", "min, max and mean arrival")
            continue
        line("REPORT", f"clocks/{clock}/insertion", f"{early:.1f} to {late[1]:.1f} ps", "none stated",
             f"earliest early and latest late arrival over {registers:.0f} registers, mean late {late[2]:.1f} ps")
        line("REPORT", f"clocks/{clock}/skew", f"{late[1] - late[0]:.1f} ps", "none stated", "spread of the late arrival at the registers")
        macros = number(figures, f"{key}|macro_pins") or 0
        if macros:
            line("REPORT", f"clocks/{clock}/macros", f"{number(figures, f'{key}|macro_late|min'):.1f} to {number(figures, f'{key}|macro_late|max'):.1f} ps",
                 "none stated", f"late arrival at {macros:.0f} macro and partition clock pins")

    if "level_skew_ps" not in goal:
        sys.exit(1 if failures else 0)

    # a partition register sees the clock at the partition's pin plus the partition's own insertion delay
    limit = goal["level_skew_ps"]
    inner_path = Path(arguments.partition_figures or ROOT / "build/checks/clocks_rpe_partition.txt")
    try:
        inner = read_figures(inner_path)
        inner_mean = number(inner, "clock|clk|late|mean")
    except (OSError, ValueError) as error:
        inner, inner_mean = {}, None
        print(f"partition figures unreadable: {error}")
    if inner_mean is None or "error" in inner:
        line("FAIL", "clocks/levels", "no partition insertion delay", f"+- {limit} ps", f"from {inner_path}")
        sys.exit(1)
    partitions = sorted({key.split("|")[1] for key in figures if key.startswith("launch|")})
    if len(partitions) != goal["partitions"]:
        line("FAIL", "clocks/levels/partitions", len(partitions), goal["partitions"], "partitions found at the top")
    for name in partitions:
        pin = number(figures, f"clock|clk|pin|{name}/clk")
        launch = number(figures, f"launch|{name}|late|mean")
        if pin is None or launch is None:
            line("FAIL", f"clocks/levels/{name}", "no arrival at its clk pin or at the top registers feeding it", f"+- {limit} ps")
            continue
        skew = pin + inner_mean - launch
        line("PASS" if abs(skew) <= limit else "FAIL", f"clocks/levels/{name}", f"{skew:+.1f} ps", f"+- {limit} ps",
             f"clk pin {pin:.1f} + partition registers {inner_mean:.1f} - top launch registers {launch:.1f} "
             f"({number(figures, f'launch|{name}|registers'):.0f} of them)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
