#!/usr/bin/env python3
import argparse
import hashlib
import json
import mmap
import os
import re
import shutil
import struct
import subprocess
import sys


class ViewError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_text(path):
    with open(path, errors="replace") as handle:
        return handle.read()


# PARASITICS
def judged_hash(report, path):
    """The SHA-256 that a sign-off report gives for one of its inputs, matched by real path."""
    wanted = os.path.realpath(path)
    for name, digest in report.get("inputs", {}).items():
        if os.path.realpath(name) == wanted:
            return digest
    return None


def copy_parasitics(args):
    report_path = os.path.join(args.run, "report.json")
    if not os.path.isfile(report_path):
        raise ViewError(f"no sign-off report {report_path}: run the level's whole sign-off first")
    with open(report_path) as handle:
        report = json.load(handle)
    if report.get("top") != args.level:
        raise ViewError(f"{report_path} is of {report.get('top')}, not {args.level}")

    # The run must have judged this very layout.
    for path in (args.def_file, args.gds):
        judged = judged_hash(report, path)
        if judged is None:
            raise ViewError(f"{report_path} does not list {path} among its inputs")
        if judged != sha256(path):
            raise ViewError(f"{report_path} judged another {path}: the layout changed after that run")

    items = report.get("checks", {}).get("parasitics", {}).get("items", [])
    corners = [item["name"] for item in items]
    if not corners:
        raise ViewError(f"{report_path} names no extraction corner")
    short = {}
    for corner in corners:
        key = corner.split("_")[0]
        if key in short:
            raise ViewError(f"corners {short[key]} and {corner} would share the name {key}")
        short[key] = corner
    if sorted(short) != sorted(args.corners):
        raise ViewError(f"sign-off extracted {', '.join(corners)}, and the hand-off expects {', '.join(args.corners)}")

    report_time = os.path.getmtime(report_path)
    lines = []
    for key in args.corners:
        source = os.path.join(args.run, "parasitics", f"{short[key]}.spef")
        if not os.path.isfile(source) or os.path.getsize(source) == 0:
            raise ViewError(f"no sign-off parasitics {source}")
        if os.path.getmtime(source) > report_time:
            raise ViewError(f"{source} was written after {report_path}, by a run that has not ended")
        check_spef(source, args.level)
        target = os.path.join(args.output_dir, f"{args.level}_{key}.spef")
        os.makedirs(args.output_dir, exist_ok=True)
        shutil.copyfile(source, target + ".new")
        os.replace(target + ".new", target)
        lines.append(f"{key} {short[key]}")
    print(f"{args.level}: sign-off run {args.run}, verdict {report.get('verdict')}, judged this DEF and GDS; "
          f"SPEF corners {', '.join(lines)}")


# VIEW CHECKS
def check_lef(path, level):
    """Pins, supply pins and obstructions by layer. Returns the names of the supply pins."""
    text = read_text(path)
    if not re.search(rf"^MACRO\s+{re.escape(level)}\s*$", text, re.M):
        raise ViewError(f"{path}: no MACRO {level}")
    signal = 0
    supply = []
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        if not re.search(r"^\s*LAYER\s+\S+", body, re.M):
            raise ViewError(f"{path}: pin {name} has no shape")
        use = re.search(r"^\s*USE\s+(\w+)", body, re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            layers = sorted(set(re.findall(r"^\s*LAYER\s+(\S+)", body, re.M)))
            supply.append((name, use.group(1), layers))
        else:
            signal += 1
    uses = {use for _, use, _ in supply}
    if uses != {"POWER", "GROUND"}:
        raise ViewError(f"{path}: supply pins {[name for name, _, _ in supply] or 'none'}, and a power and a ground pin are needed")
    if not signal:
        raise ViewError(f"{path}: no signal pins")
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    layers = re.findall(r"^\s*LAYER\s+(\S+)", obstruction.group(1), re.M) if obstruction else []
    if not layers:
        raise ViewError(f"{path}: no obstructions")
    names = [name for name, _, _ in supply]
    pins = ", ".join(f"{name} on {' '.join(pin_layers)}" for name, _, pin_layers in supply)
    return names, f"LEF abstract: {signal} signal pins, supply pins {pins}, obstructions on {' '.join(layers)}"


def check_liberty(path, level):
    text = read_text(path)
    if not re.search(rf"^\s*cell\s*\(\s*\"?{re.escape(level)}\"?\s*\)", text, re.M):
        raise ViewError(f"{path}: no cell {level}")
    arcs = len(re.findall(r"^\s*timing\s*\(", text, re.M))
    if not arcs:
        raise ViewError(f"{path}: no timing arcs")
    library = re.search(r"^\s*library\s*\(\s*\"?([^\s\")]+)", text, re.M)
    return f"Liberty {library.group(1) if library else '?'}: {arcs} timing groups"


def module_ports(path, level):
    text = read_text(path)
    match = re.search(rf"^module\s+{re.escape(level)}\s*\((.*?)\);", text, re.M | re.S)
    if not match or not re.search(r"^endmodule", text, re.M):
        raise ViewError(f"{path}: no module {level}")
    return [port.strip() for port in match.group(1).replace("\n", " ").split(",") if port.strip()]


def check_spef(path, level):
    with open(path, errors="replace") as handle:
        head = handle.read(4096)
    design = re.search(r'^\*DESIGN\s+"([^"]+)"', head, re.M)
    if not design or design.group(1) != level:
        raise ViewError(f"{path}: *DESIGN is {design.group(1) if design else 'missing'}, not {level}")
    unit = re.search(r"^\*C_UNIT\s+(\S+\s+\S+)", head, re.M)
    return f"SPEF of {level}, capacitance unit {unit.group(1) if unit else '?'}"


def check_sdc(path, level):
    text = read_text(path)
    clocks = re.findall(r"^create_clock\s.*-name\s+(\S+)", text, re.M)
    if not clocks:
        raise ViewError(f"{path}: no create_clock")
    if re.search(r"^\s*source\s", text, re.M):
        raise ViewError(f"{path}: sources another file, and must stand alone")
    references = sorted({braced or bare for braced, bare in
                         re.findall(r"-reference_pin\s+\[get_pins\s+(?:\{([^}]+)\}|(\S+?))\]", text)})
    if not references:
        raise ViewError(f"{path}: no port budget counts from a reference pin")
    return f"SDC: clocks {' '.join(clocks)}, port budgets counted from {', '.join(references)}"


def check_gds(path, level):
    with open(path, "rb") as handle:
        if handle.read(4) != b"\x00\x06\x00\x02":
            raise ViewError(f"{path}: no GDSII header")
        name = level.encode()
        if len(name) % 2:
            name += b"\x00"
        record = struct.pack(">HH", 4 + len(name), 0x0606) + name
        with mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
            if data.find(record) < 0:
                raise ViewError(f"{path}: no cell {level}")
    return f"GDSII with the cell {level}"


def describe(root, relative, supplies):
    path = os.path.join(root, relative)
    if not os.path.isfile(path):
        raise ViewError(f"{relative}: missing")
    if os.path.getsize(path) == 0:
        raise ViewError(f"{relative}: empty")
    folder, name = os.path.split(relative)
    level = os.path.basename(folder)
    if name.endswith(".rst"):
        return "report, copied from runs/"
    if name == f"{level}.lef":
        names, text = check_lef(path, level)
        supplies[level] = names
        return text
    if name.endswith(".lib"):
        return check_liberty(path, level)
    if name == f"{level}.pg.v" or name == f"{level}.v":
        ports = module_ports(path, level)
        if level not in supplies:
            raise ViewError(f"{relative}: the level's LEF must be listed before its netlists")
        present = [supply for supply in supplies[level] if supply in ports]
        if name.endswith(".pg.v") and present != supplies[level]:
            raise ViewError(f"{relative}: the supply pins {supplies[level]} are not all ports")
        if name == f"{level}.v" and present:
            raise ViewError(f"{relative}: has the supply pins {present} as ports")
        return f"netlist, {len(ports)} ports (a bus counts once){', supply pins included' if present else ''}"
    if name.endswith(".spef"):
        return check_spef(path, level)
    if name.endswith(".sdc"):
        return check_sdc(path, level)
    if name.endswith(".gds"):
        return check_gds(path, level)
    raise ViewError(f"{relative}: no check for a view of this kind")


def commit_line():
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no", "--", ".", ":(exclude)runs"], capture_output=True,
                                 text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "Commit: unknown, since the tree is not a git checkout."
    return f"Commit: {head}{', with uncommitted changes' if changes else ''}."


def write_manifest(args):
    failures = []
    supplies = {}
    rows = []
    for relative in args.views:
        try:
            text = describe(args.root, relative, supplies)
        except ViewError as error:
            failures.append(str(error))
            continue
        path = os.path.join(args.root, relative)
        rows.append((relative, os.path.getsize(path), sha256(path), text))

    # Nothing may stand in the folder that the manifest doesn't list.
    listed = {os.path.normpath(view) for view in args.views}
    listed.add(os.path.relpath(args.output, args.root))
    for folder, _, files in os.walk(args.root):
        for name in files:
            relative = os.path.normpath(os.path.relpath(os.path.join(folder, name), args.root))
            if relative not in listed and not relative.endswith(".new"):
                failures.append(f"{relative}: in the hand-off folder, but not a listed view")

    if failures:
        for failure in failures:
            print(f"handoff: {failure}", file=sys.stderr)
        print(f"handoff: {len(failures)} views failed, so no manifest was written", file=sys.stderr)
        return 1

    lines = ["Hand-off views of raycast_partition and raycast_top",
             "",
             "Generated by scripts/handoff_manifest.py (make handoff). Do not edit: rebuild it.",
             commit_line(),
             ""]
    lines += args.note
    lines += ["", f"{'bytes':>12}  {'sha256':64}  file", ""]
    for relative, size, digest, _ in rows:
        lines.append(f"{size:>12}  {digest}  {relative}")
    lines += ["", "Views", ""]
    for relative, _, _, text in rows:
        lines.append(f"{relative}: {text}")
    with open(args.output + ".new", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(args.output + ".new", args.output)
    print(f"handoff: {len(rows)} views listed in {args.output}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Copy sign-off's parasitics into the hand-off, and check and list its views.")
    commands = parser.add_subparsers(dest="command", required=True)

    parasitics = commands.add_parser("parasitics", help="copy a level's sign-off SPEF, one file a corner")
    parasitics.add_argument("--level", required=True)
    parasitics.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parasitics.add_argument("--gds", required=True, help="the level's final GDS")
    parasitics.add_argument("--run", required=True, help="the level's whole sign-off run")
    parasitics.add_argument("--corners", nargs="+", required=True, help="short corner names, such as slow typ fast")
    parasitics.add_argument("--output-dir", required=True)

    manifest = commands.add_parser("manifest", help="check every view and write the manifest")
    manifest.add_argument("--root", required=True, help="the hand-off folder")
    manifest.add_argument("--output", required=True)
    manifest.add_argument("--note", action="append", default=[], help="a line for the manifest's head")
    manifest.add_argument("views", nargs="+", help="the views, relative to the root")
    args = parser.parse_args()

    if args.command == "parasitics":
        try:
            copy_parasitics(args)
        except ViewError as error:
            print(f"handoff: {error}", file=sys.stderr)
            return 1
        return 0
    return write_manifest(args)


if __name__ == "__main__":
    sys.exit(main())
