#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as layout  # noqa: E402

LIMIT_PCT = 10.0


def main():
    parser = argparse.ArgumentParser(description="Share of the cell area that hold repair added to a routed level.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--prefix", default="hold", help="name prefix of the cells that hold repair inserts")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest share in percent")
    args = parser.parse_args()

    try:
        for path in [args.def_file] + args.lef:
            if not os.path.exists(path):
                raise layout.ParseError(f"no file {path}")
        library = layout.Library()
        for path in args.lef:
            layout.read_lef(path, library)
        design = layout.read_def(args.def_file, library)
        if design.name != args.level:
            raise layout.ParseError(f"the DEF holds {design.name}, not {args.level}")
        missing = sorted({c["master"] for c in design.components.values() if c["master"] not in library.macros})
        if missing:
            raise layout.ParseError(f"no LEF for {', '.join(missing[:4])}")
    except layout.ParseError as error:
        print(f"hold share fail: {error}")
        return 2

    # The level's cell area counts every standard cell but fill and decap; macros and partitions are not cells of it.
    total = added = 0.0
    count = 0
    masters = {}
    for name, component in design.components.items():
        macro = library.macros[component["master"]]
        if macro.cls in ("BLOCK", "PAD", "RING", "COVER") or macro.subclass == "SPACER":
            continue
        area = macro.width * macro.height
        total += area
        if name.startswith(args.prefix):
            added += area
            count += 1
            masters[macro.name] = masters.get(macro.name, 0) + 1
    if not total:
        print(f"hold share fail: no standard cells in {args.def_file}")
        return 2
    if not count:
        print(f"hold share fail: no cell named {args.prefix}* in {args.def_file}, so hold repair was not found")
        return 2
    share = 100.0 * added / total
    passed = share < args.limit
    usage = ", ".join(f"{master} {number}" for master, number in sorted(masters.items()))
    print(f"{args.level} hold cells {count} ({usage}), {added:.0f} um2 of {total:.0f} um2 of standard cells")
    print(f"hold share {'pass' if passed else 'fail'} {share:.2f} % against under {args.limit:g} %")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
