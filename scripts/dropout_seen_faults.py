#!/usr/bin/env python3
import argparse
import os
import sys

SEEN_CLEAR = "    else if (scan_start)\n        dropout_seen <= 1'b0;\n"
SEEN_RESET = "    if (!rst_n)\n        dropout_seen <= 1'b0;\n"
SCORED = "assign dropout_scored = table_valid & table_dropout;"
STATUS_BIT = "8'd0, dropout_seen, loaded[3]"

# Each edit replaces text that occurs exactly once in its file.
FAULTS = {
    "kept_at_start": {"control_registers.v": [(SEEN_CLEAR, "")]},
    "cleared_at_end": {"control_registers.v": [(SEEN_CLEAR, SEEN_CLEAR.replace("scan_start", "scan_done"))]},
    "kept_at_reset": {"control_registers.v": [(SEEN_RESET, SEEN_RESET.replace("1'b0", "dropout_seen"))]},
    "hidden_in_scan": {"control_registers.v": [(STATUS_BIT, "8'd0, dropout_seen & ~scan_running, loaded[3]")]},
    "any_result": {"beam_scorer.v": [(SCORED, "assign dropout_scored = table_valid;")]},
    "unqualified": {"beam_scorer.v": [(SCORED, "assign dropout_scored = table_dropout;")]},
}


def main():
    parser = argparse.ArgumentParser(description="Write copies of the RTL files with one fault of STATUS.dropout_seen.")
    parser.add_argument("--fault", required=True, choices=sorted(FAULTS))
    parser.add_argument("--rtl", default="rtl", help="folder of the files to copy")
    parser.add_argument("--output", required=True, help="folder for the changed files")
    args = parser.parse_args()

    os.makedirs(args.output, exist_ok=True)
    for name, edits in FAULTS[args.fault].items():
        source = os.path.join(args.rtl, name)
        with open(source) as handle:
            text = handle.read()
        for old, new in edits:
            count = text.count(old)
            if count != 1:
                sys.exit(f"dropout_seen_faults: {args.fault}: {old.strip()!r} occurs {count} times in {source}, not once")
            text = text.replace(old, new)
        with open(os.path.join(args.output, name), "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
