#!/usr/bin/env python3
"""Writes the run record of the clock route probe (make clock-route-probe) from the probe's files.

Reads the clock arrivals that flow/probes/clock_routes.tcl wrote for the partition's clock tree stage
(placement estimate) and for its final layout (the flow's extraction, the same with the technology
LEF's cut resistances, and sign-off's extraction), the clock nets' routed lengths, and three SPEF files
of the final layout. Every input must parse in full: a line that does not, or a file without the
sections that it needs, stops the script.
"""
import argparse
import hashlib
import re
import statistics
import sys

KINDS = ("estimate", "flow", "lef_cuts", "spef")
TITLES = {
    "estimate": "clock tree stage, placement estimate",
    "flow": "final layout, the flow's extraction",
    "lef_cuts": "final layout, the flow's extraction with the LEF's cut resistances",
    "spef": "final layout, sign-off's extraction",
}
REGIONS = ("strip", "band_south", "lane_rows", "band_north", "bank_column")


def fail(message):
    sys.exit(f"clock_probe: {message}")


def read_probe(path):
    arrivals, nets, cuts = {}, [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "arrival" and len(fields) == 8:
                arrivals[fields[1]] = (float(fields[2]), float(fields[3]), fields[6], fields[7])
            elif fields[0] == "net" and len(fields) == 7:
                nets.append((fields[1], fields[2], float(fields[3]), float(fields[4]), fields[5] == "1",
                             fields[6].split(",")))
            elif fields[0] in ("cut", "cut_from_lef"):
                cuts.append(fields[1:])
            else:
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
    if len(arrivals) < 1000:
        fail(f"{path}: {len(arrivals)} clock pins")
    return arrivals, nets, cuts


def read_spef(path):
    """Total capacitance (pF, the file's unit applied) and summed resistance (ohm) by net name."""
    names, caps, res = {}, {}, {}
    unit = None
    section = None
    net = None
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1.0, "FF": 1e-3}[scale]
                continue
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                match = re.match(r"^\*(\d+)\s+(\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2).replace("\\", "")
                    continue
                if not line.strip():
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                key = fields[1].lstrip("*")
                net = names.get(key, key)
                caps[net] = float(fields[2])
                res[net] = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN")):
                section = "other"
            elif line.startswith("*END"):
                net = None
                section = None
            elif net is not None and section == "res":
                fields = line.split()
                if len(fields) != 4:
                    fail(f"{path}: unparsed resistor line in {net}: {line.strip()}")
                res[net] += float(fields[3])
    if unit is None or not caps:
        fail(f"{path}: no *C_UNIT or no *D_NET")
    return {net: value * unit for net, value in caps.items()}, res


def ratios(numerator, denominator, nets, least):
    values = [numerator[n] / denominator[n] for n in nets if n in numerator and denominator.get(n, 0) > least]
    if not values:
        fail("no nets to compare")
    values.sort()
    return statistics.median(values), values[len(values) // 10], values[(9 * len(values)) // 10], len(values)


def table(rows, header):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    for kind in KINDS:
        parser.add_argument(f"--{kind}", required=True)
    parser.add_argument("--flow-spef", required=True)
    parser.add_argument("--lef-cuts-spef", required=True)
    parser.add_argument("--signoff-spef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--level-dir", required=True)
    parser.add_argument("--title", default="Clock routes of the partition: probe")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    probes = {kind: read_probe(getattr(args, kind)) for kind in KINDS}
    pins = sorted(probes["estimate"][0])
    for kind in KINDS:
        if sorted(probes[kind][0]) != pins:
            fail(f"the {kind} probe has other clock pins than the estimate")
    nets = probes["lef_cuts"][1]
    if not nets:
        fail("no clock nets in the lef_cuts probe")
    with open(args.def_file, "rb") as handle:
        def_sum = hashlib.sha256(handle.read()).hexdigest()[:12]

    out = [args.title, "=" * len(args.title), "",
           "This file is generated by ``make clock-route-probe`` (``flow/probes/clock_routes.tcl`` and",
           "``scripts/clock_probe.py``). It times the partition's clock tree at the clock tree stage, on the",
           "placement estimate that the tree builder balances, and on the final layout with three kinds of",
           "parasitics, and it measures the routed clock nets against their pins' half perimeter.",
           "",
           f"It read ``{args.level_dir}/cts/cts.odb`` and ``{args.level_dir}/final/final.odb``",
           f"(final DEF SHA-256 {def_sum}), with the probe of commit {args.commit}. Times are in ns, at the",
           "slow and fast corners in the functional mode, midway between early and late arrival, over the",
           f"{len(pins)} register and bank clock pins of ``clk``.",
           ""]

    out += ["Cut resistance", "--------------", "",
            "Ohms a cut in the database that the flow extracts, and in the technology LEF, which sign-off",
            "sets before it extracts:", ""]
    lef = {entry[0]: entry for entry in probes["lef_cuts"][2]}
    rows = []
    for layer, ohms in probes["flow"][2]:
        if layer not in lef:
            fail(f"cut layer {layer} has no LEF resistance")
        rows.append([layer, f"{float(ohms):g}", f"{float(lef[layer][2]):g}"])
    out += table(rows, ["cut layer", "database", "technology LEF"])

    flow_c, flow_r = read_spef(args.flow_spef)
    cuts_c, cuts_r = read_spef(args.lef_cuts_spef)
    so_c, so_r = read_spef(args.signoff_spef)
    clock_names = {net[0].replace("\\", "") for net in nets}
    rows = []
    for label, selection in (("all nets", list(so_c)), ("clock nets", [n for n in so_c if n in clock_names])):
        for name, (c, r) in (("the flow's", (flow_c, flow_r)), ("with the LEF's cuts", (cuts_c, cuts_r))):
            rm, r10, r90, count = ratios(so_r, r, selection, 1.0)
            cm, c10, c90, _ = ratios(so_c, c, selection, 1e-4)
            rows.append([f"{label}, {name}", str(count), f"{rm:.2f} ({r10:.2f} to {r90:.2f})",
                         f"{cm:.2f} ({c10:.2f} to {c90:.2f})"])
    out += ["Sign-off's extraction (typical corner) over the flow's, net by net: median, and tenth to ninetieth",
            "percentile:", ""]
    out += table(rows, ["nets, extraction", "nets", "resistance", "capacitance"])

    out += ["Clock arrival", "-------------", ""]
    rows = []
    for kind in KINDS:
        arrivals = probes[kind][0]
        row = [TITLES[kind]]
        for index in (0, 1):
            times = [arrivals[p][index] for p in pins]
            row += [f"{min(times):.3f}", f"{statistics.mean(times):.3f}", f"{max(times):.3f}",
                    f"{max(times) - min(times):.3f}"]
        rows.append(row)
    out += table(rows, ["parasitics", "slow least", "slow mean", "slow most", "slow spread",
                        "fast least", "fast mean", "fast most", "fast spread"])

    rows = []
    for region in REGIONS:
        chosen = [p for p in pins if probes["estimate"][0][p][2] == region]
        if not chosen:
            continue
        row = [region, str(len(chosen))]
        for kind in KINDS:
            row.append(f"{statistics.mean(probes[kind][0][p][0] for p in chosen):.3f}")
        late = max(chosen, key=lambda p: probes["spef"][0][p][0] - probes["estimate"][0][p][0])
        row.append(f"{probes['spef'][0][late][0] - probes['estimate'][0][late][0]:+.3f}")
        rows.append(row)
    out += ["Mean slow arrival by region, and the largest move of one pin from the estimate to sign-off's",
            "extraction:", ""]
    out += table(rows, ["region", "pins", "estimate", "flow", "LEF cuts", "sign-off", "largest move"])

    moved = sorted(pins, key=lambda p: probes["spef"][0][p][0] - probes["estimate"][0][p][0], reverse=True)
    out += ["The ten pins that sign-off's extraction puts latest against the estimate (slow):", "", "::", ""]
    for pin in moved[:10]:
        est, so = probes["estimate"][0][pin][0], probes["spef"][0][pin][0]
        out.append(f"   {so - est:+.3f}  estimate {est:.3f}  sign-off {so:.3f}  {probes['estimate'][0][pin][2]:<11} {pin}")
    out.append("")

    out += ["Routed clock nets", "-----------------", ""]
    trunk = [n for n in nets if n[4]]
    leaves = [n for n in nets if not n[4]]
    rows = []
    for label, chosen in (("trunk (non-default rule)", trunk), ("leaves and gate outputs", leaves)):
        routed = sum(n[2] for n in chosen)
        hpwl = sum(n[3] for n in chosen)
        spanning = [n for n in chosen if len([r for r in n[5] if r != "strip"]) > 1]
        rows.append([label, str(len(chosen)), f"{routed:.0f}", f"{hpwl:.0f}",
                     f"{routed / hpwl:.2f}" if hpwl else "-", str(len(spanning))])
    out += ["Routed length and half perimeter in um. A net spans channels where its pins lie in more than one",
            "of the three channels east of the strip, so that a bank lies between them:", ""]
    out += table(rows, ["nets", "count", "routed", "half perimeter", "ratio", "span channels"])
    long_nets = sorted(trunk, key=lambda n: n[2] - n[3], reverse=True)[:10]
    out += ["The ten trunk nets with the most routed length over their half perimeter:", "", "::", ""]
    for name, driver, routed, hpwl, _, regions in long_nets:
        out.append(f"   routed {routed:7.1f}  half perimeter {hpwl:7.1f}  {driver:<22} {'+'.join(regions)}")
    out.append("")

    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"clock_probe: wrote {args.out}")


if __name__ == "__main__":
    main()
