#!/usr/bin/env python3
import argparse
import glob
import hashlib
import os
import re
import sys


def layout_digest(path):
    """Digest of a DEF without its GROUPS section and comments, which a re-export may reorder."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"(?ms)^GROUPS .*?^END GROUPS\s*$", "", text)
    text = re.sub(r"(?m)^\s*#.*$", "", text)
    return hashlib.sha256(text.encode()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Find the netlist and the extracted parasitics of a routed level for one corner.")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--corner", required=True, choices=["slow", "typ", "fast"])
    parser.add_argument("--runs", default="build", help="folder that holds the sign-off runs")
    args = parser.parse_args()

    if not os.path.exists(args.def_file):
        print(f"no routed layout {args.def_file}", file=sys.stderr)
        return 1
    digest = layout_digest(args.def_file)

    # Sign-off's extraction of the same layout, one file a corner, comes first, from a run that has ended
    # (its report is written last). Its nets are named as in its own netlist of the layout.
    for layout in sorted(glob.glob(os.path.join(args.runs, "signoff_*", "*", "layout", "final.def"))):
        run = os.path.dirname(os.path.dirname(layout))
        spefs = glob.glob(os.path.join(run, "parasitics", f"{args.corner}_*.spef"))
        report = os.path.join(run, "report.json")
        netlist = os.path.join(run, "layout", "final.v")
        if len(spefs) != 1 or not os.path.exists(report) or not os.path.exists(netlist):
            continue
        if os.path.getmtime(report) < os.path.getmtime(spefs[0]) or layout_digest(layout) != digest:
            continue
        print(netlist, spefs[0])
        return 0

    # Else the flow's own extraction of the routed database, at nominal rules for both corners.
    own = os.path.join(os.path.dirname(args.def_file), "final.spef")
    if os.path.exists(own) and os.path.getmtime(own) >= os.path.getmtime(args.def_file):
        print(f"{args.def_file}: no sign-off extraction of this layout, so {own} stands for {args.corner}",
              file=sys.stderr)
        print(os.path.join(os.path.dirname(args.def_file), "final.v"), own)
        return 0
    print(f"no parasitics for {args.def_file} at {args.corner}", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
