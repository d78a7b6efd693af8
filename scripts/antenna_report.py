#!/usr/bin/env python3
"""Judges a marker database of the strict antenna deck: every rule present, no marker."""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
REQUIRED = ["Ant.a", "Ant.c", "Ant.i"] + [f"Ant.b_{metal}" for metal in METALS]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="marker database (.lyrdb) of the strict deck")
    parser.add_argument("--top", required=True, help="top cell that the run must name")
    args = parser.parse_args()

    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"check antenna fail: {args.report} unreadable ({error})")
        return 1

    top = root.findtext("top-cell")
    if top != args.top:
        print(f"check antenna fail: the report's top cell is {top!r}, not {args.top!r}")
        return 1

    rules = {category.findtext("name") for category in root.iter("category")}
    missing = [rule for rule in REQUIRED if rule not in rules]
    if missing:
        print(f"check antenna fail: rules missing from the report, so the deck did not run through: {', '.join(missing)}")
        return 1

    # MARKERS
    counts = {}
    worst = {}
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        counts[rule] = counts.get(rule, 0) + 1
        for value in item.iter("value"):
            match = re.match(r"\[#(\w+)\] float: ([0-9.eE+-]+)", value.text or "")
            if match:
                worst[rule] = max(worst.get(rule, 0.0), float(match.group(2)))

    for rule in sorted(counts):
        ratio = f", largest ratio {worst[rule]:.0f}" if rule in worst else ""
        print(f"rule {rule}: {counts[rule]} markers{ratio}")
    total = sum(counts.values())
    verdict = "pass" if total == 0 else "fail"
    print(f"check antenna {verdict}: {total} markers over {len(rules)} rules in {args.report}")
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
