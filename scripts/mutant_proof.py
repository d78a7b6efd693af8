#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib

CELL_MODEL = "tests/models/sg13g2_slgcp_1.v"


def fail(message):
    print(f"mutant proof: {message}")
    sys.exit(1)


def run(command, log, cwd=None, limit=None):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd, timeout=limit)
        except subprocess.TimeoutExpired:
            return None
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
    return result.returncode


# MUTANT COPY
# A lane's busy flop that loses its reset. The copy is one lane, whose outputs are compared where
# the partition reads them.
def lost_busy_edits(stage):
    flop = f"s{stage}_busy"
    previous = f"s{stage - 1}_busy"
    return [
        {"file": "rtl/trace_lane.v", "find": f"        {flop} <= 1'b0;\n", "replace": ""},
        {"file": "rtl/trace_lane.v", "find": f"        {flop} <= {previous};\n", "replace": ""},
        {"file": "rtl/trace_lane.v", "find": "\nendmodule",
         "replace": f"\nalways @(posedge lane_clk)\n    {flop} <= {previous};\n\nendmodule"},
    ]


# Registers of the lane that differ from the original's while their stage is idle.
def lost_busy_conditions(stage):
    busy = lambda number: [f"s{number}_busy"]
    rules = [{"register": f"s{stage}_busy", "when": ["checking"]}]
    rules += [{"register": f"s{number}_context", "when": busy(number)} for number in range(1, 7)]
    rules += [{"register": "s4_clearance", "when": busy(4)}]
    rules += [{"register": "s5_(hit|distance|past_max|step_x|step_y)", "when": busy(5)}]
    return rules


def make_copies(case, folder):
    for side in ("original", "mutant"):
        os.makedirs(os.path.join(folder, side), exist_ok=True)
        for path in case["files"]:
            shutil.copy(path, os.path.join(folder, side, os.path.basename(path)))

    edits = list(case.get("edit", []))
    if "lost_busy" in case:
        edits += lost_busy_edits(case["lost_busy"]["stage"])
    for edit in edits:
        for side in ("original", "mutant") if edit.get("both") else ("mutant",):
            target = os.path.join(folder, side, os.path.basename(edit["file"]))
            text = open(target).read()
            found = text.count(edit["find"])
            if found != 1:
                fail(f"{case['name']}: the edit's text occurs {found} times in {edit['file']}, not once: {edit['find']!r}")
            open(target, "w").write(text.replace(edit["find"], edit["replace"]))

    # A cut case compares two equal copies whose cut instances may differ at their pins.
    if "cut" in case:
        return
    for path in case["files"]:
        name = os.path.basename(path)
        if open(os.path.join(folder, "original", name)).read() != open(os.path.join(folder, "mutant", name)).read():
            return
    fail(f"{case['name']}: the edits left the RTL unchanged")


# ONE COPY, FLATTENED
# The clock gates become enables of their flops and the asynchronous resets act on the next clock
# edge, so the copy runs on the one global clock of the proof. Blackboxed modules (SRAM wrappers and
# cut instances) are turned into ports of the copy.
def flatten_copy(case, folder, side):
    top = case["top"]
    sources = " ".join(os.path.join(side, os.path.basename(path)) for path in case["files"])
    lines = [f"read_verilog {os.path.abspath(CELL_MODEL)}"]
    lines.append(f"read_verilog {sources}")
    for module in case.get("blackbox", []):
        lines.append(f"blackbox {module}")
    lines += [f"chparam -set {name} {value} {top}" for name, value in case.get("parameters", {}).items()]
    lines += [
        f"hierarchy -check -top {top}",
        "proc",
        "flatten",
        "opt_clean",
        "techmap t:$shiftx",
        "setundef -zero",
        "formalff -declockgate",
        "async2sync",
        "formalff -clk2ff",
        "opt_clean",
        "select -assert-none t:$dlatch t:$adlatch t:$dlatchsr t:$sr",
    ]
    lines += [f"expose -evert t:{module}" for module in case.get("blackbox", [])]
    lines += [
        f"rename {top} {top}_{side}",
        f"hierarchy -top {top}_{side}",
        "delete =A:blackbox",
        f"write_json {side}.json",
    ]
    open(os.path.join(folder, f"{side}.ys"), "w").write("\n".join(lines) + "\n")
    status = run(["yosys", "-q", "-l", f"{side}_yosys.log", "-s", f"{side}.ys"], os.path.join(folder, f"{side}_yosys.out"), cwd=folder)
    if status != 0:
        fail(f"{case['name']}: yosys failed on the {side} copy, see {folder}/{side}_yosys.log")
    return json.load(open(os.path.join(folder, f"{side}.json")))["modules"][f"{top}_{side}"]


# MEMORY MODEL
# An SRAM holds its read data from one access to the next. Both copies read one shared word when they
# access the same address in the same cycle, and any word when one copy accesses alone. Writes must
# match in every cycle, reads only when both copies read, and pins are compared only while their
# enable is active.
def memory_model(ports):
    instances = sorted({name.rsplit(".", 1)[0] for name in ports if "." in name})
    lines = []
    checks = []
    for instance in instances:
        pin = lambda side, name: f"{side}_{local(instance)}_{name}"
        if f"{instance}.memory_enable" in ports:
            access = {side: pin(side, "memory_enable") for side in ("original", "mutant")}
            write = {side: f"({pin(side, 'memory_enable')} & {pin(side, 'write_enable')})" for side in ("original", "mutant")}
            checks += [
                f"assert ({write['original']} == {write['mutant']});",
                f"if ({write['original']}) assert ({pin('original', 'address')} == {pin('mutant', 'address')});",
                f"if ({write['original']}) assert ({pin('original', 'write_data')} == {pin('mutant', 'write_data')});",
                f"if ({access['original']} & {access['mutant']}) assert ({pin('original', 'address')} == {pin('mutant', 'address')});",
            ]
        else:
            access = {side: pin(side, "read_enable") for side in ("original", "mutant")}
            checks += [
                f"assert ({pin('original', 'write_enable')} == {pin('mutant', 'write_enable')});",
                f"if ({pin('original', 'write_enable')}) assert ({pin('original', 'write_address')} == {pin('mutant', 'write_address')});",
                f"if ({pin('original', 'write_enable')}) assert ({pin('original', 'write_data')} == {pin('mutant', 'write_data')});",
                f"if ({access['original']} & {access['mutant']}) assert ({pin('original', 'read_address')} == {pin('mutant', 'read_address')});",
            ]
        word = local(f"{instance}.read_data")
        width = len(ports[f"{instance}.read_data"]["bits"])
        lines += [
            f"reg  [{width-1}:0] original_{word};",
            f"reg  [{width-1}:0] mutant_{word}_own;",
            f"wire [{width-1}:0] mutant_{word} = first ? original_{word} : mutant_{word}_own;",
            "",
            "always @(posedge clk) begin",
            f"    if ({access['original']}) original_{word} <= {word};",
            f"    mutant_{word}_own <= {access['mutant']} ? {word} : mutant_{word};",
            "end",
            "",
        ]
    return lines, checks


def local(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


# PROOF WRAPPER
def write_wrapper(case, folder, original, mutant):
    top = case["top"]
    reset_cycles = case["reset_cycles"]
    ties = case.get("tie", {})
    ports = original["ports"]
    if {name: port["direction"] for name, port in ports.items()} != {name: port["direction"] for name, port in mutant["ports"].items()}:
        fail(f"{case['name']}: the copies have different ports")

    inputs = [name for name, port in ports.items() if port["direction"] == "input" and name not in ("clk", "rst_n") and name not in ties]
    outputs = [name for name, port in ports.items() if port["direction"] == "output"]
    width = {name: len(port["bits"]) for name, port in ports.items()}
    reading = case.get("reading_rule", {})
    read_when = reading.get("when", {})
    in_reset = reading.get("reset", [])
    cut = re.compile(case["cut"]) if "cut" in case else None
    instance = lambda name: name.rsplit(".", 1)[0]
    pin = lambda name: name.rsplit(".", 1)[1]
    cuts = [name for name in ports if "." in name and cut and cut.fullmatch(instance(name))]
    function = re.compile(case["function"]) if "function" in case else None
    functions = [name for name in ports if "." in name and function and function.fullmatch(instance(name))]
    memories = [name for name in ports if "." in name and name not in cuts + functions]
    memory_lines, memory_checks = memory_model({name: ports[name] for name in memories})
    if cut and not cuts:
        fail(f"{case['name']}: no instance matches the cut {case['cut']}")

    # A lane pin is compared after the first reset, or in every cycle when the reading compares it or
    # its qualifier in reset too.
    def shown(name, prefix):
        qualifier = read_when.get(name)
        always = name in in_reset or qualifier in in_reset
        condition = "1'b1" if always else "checking"
        if qualifier:
            condition += f" & (|{local(prefix + qualifier)})"
        return condition

    # The mutant's copy takes a cut pin from an input of its own wherever the reading leaves the pin
    # free, and a product from one of its own wherever the operands differ.
    free = [name for name in cuts if ports[name]["direction"] == "input" and pin(name) not in in_reset]
    free += [name for name in functions if ports[name]["direction"] == "input"]
    inputs += [f"{name}.free" for name in free]
    width.update({f"{name}.free": width[name] for name in free})

    lines = ["module proof_top ("]
    lines += ["    input wire clk,", "    input wire rst_n" + ("," if inputs else "")]
    lines += [f"    input wire [{width[name]-1}:0] {local(name)}" + ("," if index < len(inputs) - 1 else "") for index, name in enumerate(inputs)]
    lines += [
        ");",
        "",
        "// RESET",
        "reg       first = 1'b1;",
        "reg [7:0] low_count = 8'd0;",
        "reg       reset_done = 1'b0;",
        "wire      checking = reset_done & rst_n;",
        "",
        "always @(posedge clk) begin",
        "    first <= 1'b0;",
        f"    if (rst_n) low_count <= 8'd0; else if (low_count != 8'd{reset_cycles}) low_count <= low_count + 8'd1;",
        f"    if (!rst_n && (low_count >= 8'd{reset_cycles - 1})) reset_done <= 1'b1;",
        "end",
        "",
        "always @* begin",
        "    if (first) assume (!rst_n);",
        f"    if ((low_count != 8'd0) && (low_count != 8'd{reset_cycles})) assume (!rst_n);",
        "end",
        "",
    ]
    for name, value in case.get("reset_inputs", {}).items():
        lines.append(f"always @* if (!rst_n) assume ({local(name)} == {width[name]}'d{value});")

    lines += ["", "// COPIES"]
    for side in ("original", "mutant"):
        for name in outputs:
            lines.append(f"wire [{width[name]-1}:0] {side}_{local(name)};")
    lines.append("")
    if free:
        lines.append("// CUT INSTANCES")
    for name in free:
        if name in cuts:
            condition = shown(pin(name), instance(name) + ".")
        else:
            arguments = [other for other in functions if instance(other) == instance(name) and ports[other]["direction"] == "output"]
            condition = " & ".join(f"(original_{local(other)} == mutant_{local(other)})" for other in arguments)
        lines.append(f"wire [{width[name]-1}:0] mutant_{local(name)} = ({condition}) ? {local(name)} : {local(name + '.free')};")
    if free:
        lines.append("")
    if memories:
        lines += ["// MEMORIES"] + memory_lines
    for side in ("original", "mutant"):
        connections = []
        for name in ports:
            if name in ("clk", "rst_n"):
                source = name
            elif name in ties:
                source = f"{width[name]}'d{ties[name]}"
            elif ports[name]["direction"] == "input" and name in memories:
                source = f"{side}_{local(name)}"
            elif side == "mutant" and name in free:
                source = f"mutant_{local(name)}"
            elif ports[name]["direction"] == "input":
                source = local(name)
            else:
                source = f"{side}_{local(name)}"
            connections.append(f"    .\\{name} ({source})")
        lines.append(f"{top}_{side} {side} (")
        lines.append(",\n".join(connections))
        lines += [");", ""]

    lines += ["// OUTPUTS", "always @* begin"]
    lines += [f"    {check}" for check in memory_checks]
    for name in outputs:
        if name in memories + functions or (name in cuts and pin(name) == "clk"):
            continue
        condition = "1'b1" if name in cuts else shown(name, "original_")
        lines.append(f"    if ({condition}) assert (original_{local(name)} == mutant_{local(name)});")
    lines += ["end", "", "endmodule"]
    open(os.path.join(folder, "proof_top.sv"), "w").write("\n".join(lines) + "\n")


# HELPER INVARIANTS
# Every flop of the mutant is asserted equal to the original's in every cycle, or only while the
# condition that the case gives for it holds, so that the induction needs no invariant of its own.
def add_helpers(case, module, flops, keys, next_bit):
    cells = module["cells"]
    nets = module["netnames"]

    original = {}
    for flop_side, cell_name, cell in flops:
        if flop_side == "original":
            for bit in cell["connections"]["Q"]:
                for key in keys(bit, "original"):
                    original.setdefault(key, bit)

    conditions = list(case.get("condition", []))
    if "lost_busy" in case:
        conditions += lost_busy_conditions(case["lost_busy"]["stage"])
    rules = [(re.compile(rule["register"]), rule["when"]) for rule in conditions]
    used = set()
    width = lambda count: format(count, "032b")

    # A bit can carry several names (a register and the wires that it drives). The first name that a
    # condition matches decides, else the first name.
    registers = {}
    register_conditions = {}
    for flop_side, cell_name, cell in flops:
        if flop_side != "mutant":
            continue
        for bit in cells[f"{cell_name}_start"]["connections"]["Y"]:
            names = [key for key in keys(bit, "mutant") if key in original]
            if not names:
                continue
            chosen, when = names[0], None
            for pattern, condition in rules:
                matched = [key for key in names if pattern.fullmatch(re.sub(r"\[\d+\]$", "", key))]
                if matched:
                    chosen, when = matched[0], condition
                    used.add(pattern.pattern)
                    break
            register = re.sub(r"\[\d+\]$", "", chosen)
            registers.setdefault(register, []).append((original[chosen], bit))
            register_conditions[register] = when

    def fresh(count):
        nonlocal next_bit
        bits = list(range(next_bit, next_bit + count))
        next_bit += count
        return bits

    def cell(name, kind, parameters, connections, outputs):
        cells[name] = {"hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
                       "port_directions": {port: ("output" if port in outputs else "input") for port in connections},
                       "connections": connections}

    for register, pairs in sorted(registers.items()):
        when = register_conditions[register]
        if when == []:
            continue
        name = "$helper$" + re.sub(r"[^A-Za-z0-9_.\[\]]", "_", register)
        equal = fresh(1)
        cell(f"{name}$equal", "$eq", {"A_SIGNED": width(0), "A_WIDTH": width(len(pairs)), "B_SIGNED": width(0),
             "B_WIDTH": width(len(pairs)), "Y_WIDTH": width(1)},
             {"A": [a for a, _ in pairs], "B": [b for _, b in pairs], "Y": equal}, ["Y"])
        holds = equal
        if when is not None:
            condition_bits = []
            for signal in when:
                net = nets.get(signal) or nets.get(f"original.{signal}")
                if net is None:
                    fail(f"{case['name']}: no signal {signal} for the condition of {register}")
                condition_bits += net["bits"]
            active = fresh(1)
            idle = fresh(1)
            holds = fresh(1)
            cell(f"{name}$active", "$reduce_or", {"A_SIGNED": width(0), "A_WIDTH": width(len(condition_bits)), "Y_WIDTH": width(1)},
                 {"A": condition_bits, "Y": active}, ["Y"])
            cell(f"{name}$idle", "$not", {"A_SIGNED": width(0), "A_WIDTH": width(1), "Y_WIDTH": width(1)},
                 {"A": active, "Y": idle}, ["Y"])
            cell(f"{name}$holds", "$or", {"A_SIGNED": width(0), "A_WIDTH": width(1), "B_SIGNED": width(0),
                 "B_WIDTH": width(1), "Y_WIDTH": width(1)}, {"A": idle, "B": equal, "Y": holds}, ["Y"])
        cells[f"{name}$check"] = {"hide_name": 1, "type": "$assert", "parameters": {},
                                  "attributes": {"keep": width(1), "src": f"helper {register}"},
                                  "port_directions": {"A": "input", "EN": "input"},
                                  "connections": {"A": holds, "EN": ["1"]}}

    for pattern, _ in rules:
        if pattern.pattern not in used:
            fail(f"{case['name']}: the condition for {pattern.pattern} matches no flop")
    return next_bit


# SHARED START STATE
# Both copies must start from one state, or the original differs from itself. Each flop of the
# mutant takes, in the first cycle, the value of the original's flop of the same name. A flop
# behind a reset is named by the register that its reset multiplexer drives.
def share_start(case, folder):
    design = json.load(open(os.path.join(folder, "combined.json")))
    module = design["modules"]["proof_top"]
    cells = module["cells"]

    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((name, index))

    reset_mux = {}
    for cell in cells.values():
        if cell["type"] != "$mux":
            continue
        a, b, y = cell["connections"]["A"], cell["connections"]["B"], cell["connections"]["Y"]
        for data, constant in ((a, b), (b, a)):
            if all(isinstance(bit, str) for bit in constant):
                for index, bit in enumerate(data):
                    if isinstance(bit, int) and isinstance(y[index], int):
                        reset_mux.setdefault(bit, []).append(y[index])

    def keys(bit, side):
        found = [f"{name[len(side) + 1:]}[{index}]" for name, index in names.get(bit, []) if name.startswith(side + ".")]
        if found:
            return found
        for driven in reset_mux.get(bit, []):
            found += [f"{name[len(side) + 1:]}[{index}]" for name, index in names.get(driven, []) if name.startswith(side + ".")]
        return found

    def side_of(cell_name):
        for side in ("original", "mutant"):
            if cell_name.startswith(side + ".") or cell_name.startswith("$flatten\\" + side + "."):
                return side
        return None

    stored = {}
    flops = []
    for cell_name, cell in cells.items():
        if cell["type"] not in ("$ff", "$anyinit"):
            continue
        side = side_of(cell_name)
        if side is None:
            continue
        flops.append((side, cell_name, cell))
        if side == "original":
            for bit in cell["connections"]["Q"]:
                for key in keys(bit, "original"):
                    stored.setdefault(key, bit)

    first = module["netnames"]["first"]["bits"][0]
    next_bit = max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)) + 1
    for cell in cells.values():
        for bits in cell["connections"].values():
            next_bit = max([next_bit] + [bit + 1 for bit in bits if isinstance(bit, int)])

    shared = 0
    alone = []
    taken = set()
    for side, cell_name, cell in flops:
        if side != "mutant":
            continue
        q = cell["connections"]["Q"]
        own = list(range(next_bit, next_bit + len(q)))
        next_bit += len(q)
        start = []
        for index, bit in enumerate(q):
            partners = [stored[key] for key in keys(bit, "mutant") if key in stored]
            if partners:
                if partners[0] in taken:
                    fail(f"{case['name']}: two flops of the mutant would start as {keys(bit, 'mutant')[0]} of the original")
                taken.add(partners[0])
                start.append(partners[0])
                shared += 1
            else:
                start.append(own[index])
                alone.append(", ".join(keys(bit, "mutant")) or cell_name)
        cell["connections"]["Q"] = own
        cells[f"{cell_name}_start"] = {
            "hide_name": 1, "type": "$mux",
            "parameters": {"WIDTH": format(len(q), "032b")},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
            "connections": {"A": own, "B": start, "S": [first], "Y": q},
        }
        module["netnames"][f"{cell_name}_own"] = {"hide_name": 1, "bits": own, "attributes": {}}

    if case.get("helpers"):
        next_bit = add_helpers(case, module, flops, keys, next_bit)

    json.dump(design, open(os.path.join(folder, "shared.json"), "w"))
    total = sum(len(cell["connections"]["Q"]) for side, _, cell in flops if side == "original")
    print(f"{case['name']}: {shared} of the mutant's {shared + len(alone)} flop bits start as the original's {total}, {len(alone)} start free")
    for key in alone[:20]:
        print(f"{case['name']}: starts free: {key}")
    return alone


# PROOF
# The model is written as the formal flow of SymbiYosys writes it for ABC, with its constraints as
# AIGER constraints. Signal correspondence merges the flops that the two copies share before PDR.
def prove(case, folder, limit, engine=None):
    lines = [
        "read_json shared.json",
        "prep -top proof_top",
        "async2sync",
        "chformal -assume -early",
        "opt_clean",
        "formalff -setundef -clk2ff -ff2anyinit",
        "chformal -live -fair -cover -remove",
        "opt_clean",
        "setundef -undriven -anyseq",
        "opt -full",
        "techmap",
        "opt -fast",
        "memory_map -formal",
        "formalff -clk2ff -ff2anyinit",
        "simplemap",
        "dffunmap",
        "aigmap",
        "opt_clean",
        "write_aiger -I -B -zinit -no-startoffset -ywmap proof.ywa proof.aig",
    ]
    open(os.path.join(folder, "proof.ys"), "w").write("\n".join(lines) + "\n")
    if run(["yosys", "-q", "-l", "proof_yosys.log", "-s", "proof.ys"], os.path.join(folder, "proof_yosys.out"), cwd=folder) != 0:
        fail(f"{case['name']}: yosys failed to write the model, see {folder}/proof_yosys.log")

    engine = engine or case.get("engine", "&get; &scorr; &put; pdr")
    script = f"read_aiger proof.aig; fold; strash; print_stats; {engine}; print_stats"
    started = time.time()
    status = run(["yosys-abc", "-c", script], os.path.join(folder, "abc.log"), cwd=folder, limit=limit)
    seconds = time.time() - started
    log = open(os.path.join(folder, "abc.log")).read()
    if status is None:
        return "undecided, time limit reached", seconds
    if status != 0:
        return f"ABC exit status {status}", seconds
    if re.search(r"^Property proved\.", log, re.M):
        return "proved", seconds
    failed = re.search(r"^Output (\d+) of miter .* was asserted in frame (\d+)\.", log, re.M)
    if failed:
        check = json.load(open(os.path.join(folder, "proof.ywa")))["asserts"][int(failed.group(1))][0]
        line = re.search(r"proof_top\.sv:(\d+)", check)
        text = open(os.path.join(folder, "proof_top.sv")).read().splitlines()[int(line.group(1)) - 1].strip() if line else check
        return f"counterexample in cycle {failed.group(2)}: {text}", seconds
    return "undecided", seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--time-limit", type=int, default=600)
    parser.add_argument("--engine")
    parser.add_argument("--expect", choices=["proved", "counterexample"], default="proved")
    arguments = parser.parse_args()

    document = tomllib.load(open(arguments.cases, "rb"))
    cases = {case["name"]: case for case in document["proof"]}
    if arguments.name not in cases:
        fail(f"no case {arguments.name} in {arguments.cases}")
    case = cases[arguments.name]
    if "reading" in case:
        case["reading_rule"] = document.get("reading", {}).get(case["reading"])
        if case["reading_rule"] is None:
            fail(f"{case['name']}: no reading {case['reading']} in {arguments.cases}")
    folder = os.path.abspath(os.path.join(arguments.build, case["name"]))
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)

    make_copies(case, folder)
    original = flatten_copy(case, folder, "original")
    mutant = flatten_copy(case, folder, "mutant")
    write_wrapper(case, folder, original, mutant)

    lines = [
        f"read_json original.json", f"read_json mutant.json",
        "read_verilog -formal -sv proof_top.sv",
        "hierarchy -check -top proof_top", "proc", "chformal -lower", "flatten", "formalff -clk2ff", "opt_clean", "write_json combined.json",
    ]
    open(os.path.join(folder, "combined.ys"), "w").write("\n".join(lines) + "\n")
    if run(["yosys", "-q", "-l", "combined_yosys.log", "-s", "combined.ys"], os.path.join(folder, "combined_yosys.out"), cwd=folder) != 0:
        fail(f"{case['name']}: yosys failed on the proof wrapper, see {folder}/combined_yosys.log")
    share_start(case, folder)

    verdict, seconds = prove(case, folder, min(arguments.time_limit, case.get("time_limit", arguments.time_limit)), arguments.engine)
    result = "proved" if verdict == "proved" else "failed"
    print(f"mutant proof {case['name']} {result} after {seconds:.0f} s: {case['survivor']}")
    if result != "proved":
        print(f"mutant proof {case['name']}: {verdict}")
    if arguments.expect == "counterexample":
        sys.exit(0 if verdict.startswith("counterexample") else 1)
    sys.exit(0 if result == "proved" else 1)


if __name__ == "__main__":
    main()
