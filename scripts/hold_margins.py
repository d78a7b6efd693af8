#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

SCENES = ("func_fast", "func_slow")
NEAR_NS = 0.2


def read_endpoints(path):
    if not os.path.exists(path):
        raise ValueError(f"no endpoint file {path}")
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3 or fields[0] not in SCENES:
                raise ValueError(f"unparsed line in {path}: {line.rstrip()}")
            key = (fields[0], fields[1])
            slacks[key] = min(float(fields[2]), slacks.get(key, float("inf")))
    return slacks


def read_summary(path):
    """Worst hold slack of clk by scene in a flow stage's summary report."""
    if not os.path.exists(path):
        raise ValueError(f"no flow summary {path}")
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(\S+)\s+min\s+clk\s+worst slack\s+(-?[0-9.]+)$", line.strip())
            if match:
                found[match.group(1)] = float(match.group(2))
    missing = [scene for scene in SCENES if scene not in found]
    if missing:
        raise ValueError(f"{path} gives no hold slack of clk in {', '.join(missing)}")
    return found


def read_signoff(path):
    if not os.path.exists(path):
        raise ValueError(f"no sign-off report {path}")
    with open(path) as handle:
        figures = json.load(handle).get("figures", {})
    found = {}
    for name, value in figures.items():
        match = re.match(r"^hold_slack_func_(fast|slow)_\S+_ns$", name)
        if match:
            found[f"func_{match.group(1)}"] = float(value)
    missing = [scene for scene in SCENES if scene not in found]
    if missing:
        raise ValueError(f"{path} gives no hold slack in {', '.join(missing)}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Hold slack of one level by endpoint, the flow's extraction against sign-off's.")
    parser.add_argument("--flow", required=True, help="endpoint slacks with the flow's extraction")
    parser.add_argument("--signoff", required=True, help="endpoint slacks with sign-off's extraction")
    parser.add_argument("--level", action="append", nargs=3, metavar=("NAME", "SUMMARY", "REPORT"), default=[],
                        help="a level's final flow summary and sign-off report.json, for the worst figures")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    try:
        for name, summary, report in args.level:
            flow_worst = read_summary(summary)
            signoff_worst = read_signoff(report)
            for scene in SCENES:
                lines.append(f"worst {name} {scene} flow {flow_worst[scene]:.3f} sign-off {signoff_worst[scene]:.3f} "
                             f"change {signoff_worst[scene] - flow_worst[scene]:+.3f}")
        flow = read_endpoints(args.flow)
        signoff = read_endpoints(args.signoff)
        for scene in SCENES:
            keys = [key for key in flow if key[0] == scene and key in signoff]
            if not keys:
                raise ValueError(f"no endpoint of {scene} in both files")
            unmatched = sum(1 for key in flow if key[0] == scene and key not in signoff)
            changes = sorted((signoff[key] - flow[key], key[1]) for key in keys)
            near = [change for change in changes if flow[(scene, change[1])] < NEAR_NS]
            median = changes[len(changes) // 2][0]
            lines.append(f"endpoints {scene} {len(keys)} compared, {unmatched} in the flow's alone")
            lines.append(f"change {scene} least {changes[0][0]:+.3f} at {changes[0][1]}, 1st percentile "
                         f"{changes[len(changes) // 100][0]:+.3f}, median {median:+.3f}, most {changes[-1][0]:+.3f}")
            for limit in (0.03, 0.05, 0.08):
                lines.append(f"loss {scene} over {limit:.2f} ns: {sum(1 for change in changes if change[0] < -limit)} endpoints, "
                             f"{sum(1 for change in near if change[0] < -limit)} of them under {NEAR_NS} ns in the flow")
            if near:
                lines.append(f"near {scene} {len(near)} endpoints under {NEAR_NS} ns in the flow, least change {near[0][0]:+.3f} at {near[0][1]}")
            for change, endpoint in sorted(changes, key=lambda item: signoff[(scene, item[1])])[:5]:
                lines.append(f"worst at sign-off {scene} {endpoint}: flow {flow[(scene, endpoint)]:.3f}, sign-off {signoff[(scene, endpoint)]:.3f}")
    except ValueError as error:
        print(f"hold margins fail: {error}")
        return 1

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
