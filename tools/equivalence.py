#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time


def without_ports(source, target, top, ports):
    """Copies a flat netlist with some ports of its top turned into plain wires."""
    with open(source) as netlist:
        text = netlist.read()
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"equivalence: no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"equivalence: {top} in {source} has no port {port}")
    body_end = text.find("endmodule", header.end())
    body = text[header.end():body_end]
    # The nets stay as wires, since the netlist's instances and assigns still name them.
    for port in ports:
        body, count = re.subn(r"^(\s*)(?:input|output|inout)\b(\s*(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"\g<1>wire\g<2>" + port + ";", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"equivalence: no declaration of {port} in {top}")
    kept = [name for name in names if name not in ports]
    with open(target, "w") as copy:
        copy.write(text[:header.start()] + f"module {top} (" + ",\n    ".join(kept) + ");" + body + text[body_end:])


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def pairs(items):
    return "{" + ", ".join(f"{name}: {value}" for name, value in (item.split("=", 1) for item in items)) + "}"


def main():
    parser = argparse.ArgumentParser(description="Prove a netlist equal to its RTL with eqcheck.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", required=True, help="RTL files, separated by blanks")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True, help="the folder that synthesis wrote with -stages")
    parser.add_argument("--libs", required=True, help="Liberty files, standard cells first, separated by blanks")
    parser.add_argument("--work", required=True)
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--reset", action="append", default=[], help="NAME=LEVEL")
    parser.add_argument("--reset-cycles", type=int, default=2)
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE, an input held in the proof")
    parser.add_argument("--remove-port", action="append", default=[], help="an output taken off both designs")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=600, help="wall-clock budget in seconds")
    args = parser.parse_args()

    rtl = args.rtl.split()
    libs = [os.path.realpath(lib) for lib in args.libs.split()]
    for path in rtl + libs + [args.netlist, args.stages]:
        if not os.path.exists(path):
            sys.exit(f"equivalence: no file {path}")
    if not args.clock:
        sys.exit("equivalence: no clock given")

    # The checker refuses paths through symbolic links and inputs in its own folder, so it runs in the
    # real work folder with every input copied into inputs/ below it.
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "inputs")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    reference = ["gatesyn", "ref", "--top", args.top, "-o", "inputs/reference.v",
                 "--findings", "inputs/findings.txt"]
    for lib in libs:
        reference += ["--lib", lib]
    for port in args.remove_port:
        reference += ["--remove-port", port]
    reference += [os.path.realpath(path) for path in rtl]
    with open(os.path.join(work, "reference.log"), "w") as log:
        if subprocess.run(reference, cwd=work, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print(f"equivalence: the reference of {args.top} was not written, see {work}/reference.log")
            return 1
    findings = open(os.path.join(inputs, "findings.txt")).read().splitlines()
    for line in findings:
        if line.split(" ", 1)[0] in ("x", "z", "undriven", "latch", "full_case", "parallel_case", "stop"):
            print(f"equivalence: reference finding: {line}")

    without_ports(args.netlist, os.path.join(inputs, "netlist.v"), args.top, args.remove_port)
    shutil.copytree(args.stages, os.path.join(inputs, "stages"))

    job = [
        "input_paths:",
        "  - ['inputs/reference.v', 'inputs/reference.v.boxes']",
        "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libs)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]
    if args.reset:
        job += [f"reset: {pairs(args.reset)}", f"reset_cycles: {args.reset_cycles}"]
    if args.constant:
        job.append(f"constants: {pairs(args.constant)}")
    if len(args.clock) > 1:
        job.append("control_rule: off")
    job += [
        "hints: ['inputs/stages']",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as file:
        file.write("\n".join(job) + "\n")

    start = time.monotonic()
    with open(os.path.join(work, "eqcheck.out"), "w") as out:
        code = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=out, stderr=subprocess.STDOUT).returncode
    seconds = time.monotonic() - start
    verdict = [line.split("[eqcheck] ", 1)[-1] for line in open(os.path.join(work, "eqcheck.out"))
               if "Verdict:" in line or "diagnosis:" in line]
    for line in verdict[-6:]:
        print(f"equivalence: {line.rstrip()[:400]}")
    # Only exit 0 is a proof; 2 (no answer) fails like a difference does.
    print(f"equivalence: {args.top} {'pass' if code == 0 else 'fail'}, exit {code} after {seconds:.0f} s, {work}")
    return 0 if code == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
