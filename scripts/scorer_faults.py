#!/usr/bin/env python3
import argparse
import sys

DROPOUT_FLAG_AT_ADD = [
    ("reg         add_seen;\n", "reg         add_seen;\nreg         add_dropout;\n"),
    ("    add_seen <= hit_seen[table_particle];\n",
     "    add_seen <= hit_seen[table_particle];\n    add_dropout <= table_dropout;\n"),
]

# Each edit replaces text that occurs exactly once in the scorer. Release 1.1's scorer gets the port that the
# current top connects, tied low, since it has no dropout flag to drive it.
FAULTS = {
    "release_1.1": [
        ("    output wire         scan_done,\n\n", "    output wire         scan_done,\n    output wire         dropout_scored,\n\n"),
        ("\nendmodule", "\nassign dropout_scored = 1'b0;\n\nendmodule"),
    ],
    "early_flag": [
        ("add_entry <= table_dropout ? 16'd0", "add_entry <= dropout ? 16'd0"),
    ],
    "skipped_write": DROPOUT_FLAG_AT_ADD + [
        ("write_valid <= add_valid;", "write_valid <= add_valid & ~add_dropout;"),
    ],
    "full_scale": [
        ("dropout = (index_measured == 10'd0);", "dropout = (index_measured == 10'd1023);"),
    ],
    "no_forwarding": DROPOUT_FLAG_AT_ADD + [
        ("    if (match_write)\n",
         "    if (add_dropout)\n        base = add_seen ? read_capture : 32'd0;\n    else if (match_write)\n"),
    ],
}


def main():
    parser = argparse.ArgumentParser(description="Write a copy of the beam scorer with one dropout fault.")
    parser.add_argument("--fault", required=True, choices=sorted(FAULTS))
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    for old, new in FAULTS[args.fault]:
        count = text.count(old)
        if count != 1:
            sys.exit(f"scorer_faults: {args.fault}: {old.strip()!r} occurs {count} times in {args.source}, not once")
        text = text.replace(old, new)
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
