#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys

INSERTION_NS = 5.1
SKEW_NS = 0.8
HOLD_SHARE_PCT = 10.0
CYCLES = 30000
STEPS = 253440
POWER_MW = {"partition": 30.5, "top": 139.8}
PLANNED_CELLS = 80000
SIZE_FACTOR = 1.5


def read(path):
    if not path or not os.path.exists(path):
        return None
    with open(path) as handle:
        return handle.read()


def flat_figures(text):
    """Worst setup slack at slow, worst hold slack, and the worst boundary slacks, from the flat timing report."""
    if text is None or not re.search(r"^flat timing: \d+ passed, \d+ failed$", text, re.M):
        return {}
    figures = {}
    setup = [float(v) for v in re.findall(r"^check setup \w+_slow \w+ WNS (-?[0-9.]+)", text, re.M)]
    hold = [float(v) for v in re.findall(r"^check hold \w+ \w+ WNS (-?[0-9.]+)", text, re.M)]
    boundary = re.findall(r"^check boundary \S+ \w+ worst setup (-?[0-9.]+) ns, worst hold (-?[0-9.]+) ns", text, re.M)
    parasitics = re.search(r"^check parasitics (\w+)", text, re.M)
    if parasitics is None or parasitics.group(1) != "pass":
        return {}
    if len(setup) == 2:
        figures["setup"] = min(setup)
    if len(hold) == 4:
        figures["hold"] = min(hold)
    if len(boundary) == 4:
        figures["boundary setup"] = min(float(s) for s, _ in boundary)
        figures["boundary hold"] = min(float(h) for _, h in boundary)
    return figures


def latency_figures(text):
    """Largest insertion over the clk groups and the clk skew at each corner."""
    if text is None or not re.search(r"^clock latency: \d+ passed, \d+ failed$", text, re.M):
        return {}
    figures = {}
    for corner in ("slow", "fast"):
        rows = re.findall(rf"^func_{corner}\s+(.+?)\s+clk\s+\d+\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)\s", text, re.M)
        skew = re.search(rf"^check func_{corner} clk skew \w+ (-?[0-9.]+) ns", text, re.M)
        if rows:
            figures[f"insertion {corner}"] = max(float(most) for _, most in rows)
        if skew:
            figures[f"skew {corner}"] = float(skew.group(1))
    return figures


def hold_figure(text):
    if text is None:
        return None
    match = re.search(r"^hold share \w+ ([0-9.]+) %", text, re.M)
    return float(match.group(1)) if match else None


def size_figures(text):
    found = re.search(r"^In the final layout the design has ([\d,]+) standard cells, .*? and ([\d,]+) spare cells\.", text, re.M)
    if not found:
        return None, None
    return tuple(int(value.replace(",", "")) for value in found.groups())


def power_figure(path):
    """Sign-off's power at the workload, from a whole run's report.json, or None."""
    text = read(path)
    if text is None:
        return None
    try:
        figure = json.loads(text).get("figures", {}).get("power_mw")
    except json.JSONDecodeError:
        return None
    return float(figure) if isinstance(figure, (int, float)) else None


def verdict_figure(text, name):
    """The failed count of a report's last line 'NAME: N passed, M failed', or None."""
    if text is None:
        return None
    found = re.findall(rf"^{re.escape(name)}: (\d+) passed, (\d+) failed$", text, re.M)
    if not found:
        return None
    passed, failed = (int(value) for value in found[-1])
    return failed if passed + failed > 0 else None


def bench_figures(pattern):
    """FIGURE lines of the newest workload log that has both."""
    logs = sorted(glob.glob(pattern), key=os.path.getmtime, reverse=True)
    for log in logs:
        text = read(log)
        cycles = re.search(r"^FIGURE cycles (\d+)$", text, re.M)
        steps = re.search(r"^FIGURE steps (\d+)$", text, re.M)
        if cycles and steps:
            return int(cycles.group(1)), int(steps.group(1)), log
    return None, None, None


def main():
    parser = argparse.ArgumentParser(description="Gather the targets that sign-off does not measure into one table.")
    parser.add_argument("--flat-timing", required=True)
    parser.add_argument("--clock-latency", required=True)
    parser.add_argument("--hold-share", action="append", default=[], help="one report a level, partition first")
    parser.add_argument("--bench-logs", required=True, help="glob of the workload logs")
    parser.add_argument("--partition-budgets", required=True, help="report of make partition-budgets")
    parser.add_argument("--current-density", required=True, help="report of make current-density")
    parser.add_argument("--cell-counts", required=True, help="record of make cell-counts")
    parser.add_argument("--signoff-report", action="append", default=[],
                        help="report.json of a level's whole sign-off run, partition first")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    flat = flat_figures(read(args.flat_timing))
    latency = latency_figures(read(args.clock_latency))
    holds = [hold_figure(read(path)) for path in args.hold_share]
    cycles, steps, bench_log = bench_figures(args.bench_logs)
    budget_failed = verdict_figure(read(args.partition_budgets), "partition budgets")
    density_failed = verdict_figure(read(args.current_density), "current density")
    logic_cells, spare_cells = size_figures(read(args.cell_counts))

    # (target, limit text, figure, unit, passes, source, text of the figure)
    rows = []

    def add(target, limit, figure, unit, rule, source, text=None):
        rows.append((target, limit, figure, unit, None if figure is None else rule(figure), source, text))

    for corner in ("slow", "fast"):
        add(f"insertion delay, every sink, {corner}", f"at most {INSERTION_NS} ns", latency.get(f"insertion {corner}"), "ns",
            lambda value: value <= INSERTION_NS, "``make clock-latency``")
    for corner in ("slow", "fast"):
        add(f"skew over every ``clk`` sink, {corner}", f"at most {SKEW_NS} ns", latency.get(f"skew {corner}"), "ns",
            lambda value: value <= SKEW_NS, "``make clock-latency``")
    for level, share in zip(("partition", "top"), holds + [None] * (2 - len(holds))):
        add(f"hold buffers, {level}", f"under {HOLD_SHARE_PCT:g} % of cell area", share, "%",
            lambda value: value < HOLD_SHARE_PCT, "``make hold-share``")
    add("flat setup WNS, slow, both modes", "at least 0", flat.get("setup"), "ns", lambda value: value >= 0,
        "``make flat-timing``")
    add("flat hold WNS, slow and fast, both modes", "at least 0", flat.get("hold"), "ns", lambda value: value >= 0,
        "``make flat-timing``")
    add("boundary buses, four placements, setup", "at least 0", flat.get("boundary setup"), "ns",
        lambda value: value >= 0, "``make flat-timing``")
    add("boundary buses, four placements, hold", "at least 0", flat.get("boundary hold"), "ns",
        lambda value: value >= 0, "``make flat-timing``")
    add("partition budgets, every port group of the four placements, both modes", "no row failed", budget_failed,
        "rows", lambda value: value == 0, "``make partition-budgets``")
    add("grid current density, both levels, workload and worst-case activity", "no row failed", density_failed,
        "rows", lambda value: value == 0, "``make current-density``")
    reports = args.signoff_report + [None] * (2 - len(args.signoff_report))
    for level, path in zip(("partition", "top"), reports):
        add(f"power at the workload, {level} (release 1.3)", f"at most {POWER_MW[level]} mW", power_figure(path), "mW",
            lambda value, level=level: value <= POWER_MW[level], f"sign-off's power, ``{path}``")
    size_limit = int(SIZE_FACTOR * PLANNED_CELLS)
    add("size, standard cells of the four partitions and the top, final layout", f"at most {size_limit:,}",
        None if logic_cells is None else logic_cells + spare_cells, "cells", lambda value: value <= size_limit,
        "``make cell-counts``", None if logic_cells is None else f"{logic_cells:,} and {spare_cells:,} spare")
    bench_source = f"``{bench_log}``" if bench_log else "workload log"
    add("workload, 64 particles by 360 beams", f"at most {CYCLES:,} cycles", cycles, "cycles",
        lambda value: value <= CYCLES, bench_source)
    add("workload steps", f"at least {STEPS:,}", steps, "steps", lambda value: value >= STEPS, bench_source)

    lines = [
        "Targets",
        "=======",
        "",
        "This file is generated by ``make targets`` (``scripts/targets.py``) from the reports of the project's own",
        "checks and the workload run of the top testbench. A figure that could not be measured counts as a fail.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 34 20 14 8 24",
        "",
        "   * - target",
        "     - limit",
        "     - measured",
        "     - result",
        "     - from",
    ]
    failed = 0
    for target, limit, figure, unit, passes, source, text in rows:
        if figure is None:
            measured, result = "not measured", "fail"
        else:
            measured = f"{figure:,}" if isinstance(figure, int) else f"{figure:.3f} {unit}" if unit == "ns" else f"{figure:.2f} {unit}"
            measured = text or measured
            result = "pass" if passes else "fail"
        failed += result == "fail"
        lines += [f"   * - {target}", f"     - {limit}", f"     - {measured}", f"     - {result}", f"     - {source}"]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for target, limit, figure, unit, passes, source, text in rows:
        state = "fail" if figure is None or not passes else "pass"
        print(f"target {state} {target}: {'not measured' if figure is None else figure} against {limit}")
    print(f"targets: {len(rows) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
