#!/usr/bin/env python3
"""Lock-step pair of two slice RTL trees"""

# Both trees are compiled into one simulation, so every module and package that a tree
# declares takes a prefix of its own (ref_ and dut_). The kit cells and the SRAM model are
# left as they are and shared, which keeps the SRAM fault plusargs working: they match the
# instance path, and both copies keep their instance names under the wrapper.

import argparse
import json
import os
import re
import sys
import time

DECLARATION = re.compile(r"^\s*(module|package|interface)\s+(?:automatic\s+|static\s+)?([A-Za-z_]\w*)", re.M)
PREFIXES = {"reference": "ref_", "design": "dut_"}
INSTANCES = {"reference": "u_reference", "design": "u_design"}
MISMATCH_LIMIT = 20


def fail(message):
    print(f"lockstep: cannot run: {message}")
    sys.exit(2)


# Blank the comments and keep every offset
def strip_comments(text):
    blank = lambda match: re.sub(r"[^\n]", " ", match.group(0))
    return re.sub(r"/\*.*?\*/|//[^\n]*", blank, text, flags=re.S)


def read_list(path, root):
    files = []
    try:
        with open(path) as listing:
            for line in listing:
                line = line.split("#")[0].split("//")[0].strip()
                if line and not line.startswith(("+", "-")):
                    files.append(os.path.join(root, line))
    except OSError as error:
        fail(str(error))
    return files


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(str(error))


# Module texts of a file, by name
def module_texts(text):
    code = strip_comments(text)
    found = {}
    for match in re.finditer(r"^\s*module\s+([A-Za-z_]\w*)(.*?)^\s*endmodule\b", code, re.M | re.S):
        found[match.group(1)] = re.sub(r"\s+", " ", match.group(0)).strip()
    return found


# Rename the declared modules and packages of one tree
def rename_tree(files, prefix):
    texts = {path: read(path) for path in files}
    names = set()
    for text in texts.values():
        names.update(name for _, name in DECLARATION.findall(strip_comments(text)))
    if not names:
        fail("no module is declared in " + " ".join(files))
    pattern = re.compile(r"(?<![\w$.])(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")

    # Check that every use is a declaration, an instance or a package scope
    allowed_before = re.compile(r"(?:\b(?:module|package|interface|import|endmodule\s*:|endpackage\s*:|endinterface\s*:)\s*)$")
    allowed_after = re.compile(r"\s*(?:::|#|[A-Za-z_]\w*\s*(?:\[[^\]]*\]\s*)*\()")
    for path, text in texts.items():
        code = strip_comments(text)
        for match in pattern.finditer(code):
            before = code[max(0, match.start() - 40):match.start()]
            if allowed_before.search(before) or allowed_after.match(code, match.end()):
                continue
            line = code.count("\n", 0, match.start()) + 1
            fail(f"{path}:{line}: {match.group(1)} is used as a plain name, so it cannot be renamed")

    renamed = {path: pattern.sub(lambda match: prefix + match.group(1), text) for path, text in texts.items()}
    return names, renamed


# Parameters and ports of a module header
def parse_header(text, module):
    code = strip_comments(text)
    match = re.search(r"\bmodule\s+" + module + r"\b\s*(#\s*\((.*?)\))?\s*\((.*?)\)\s*;", code, re.S)
    if not match:
        fail(f"no ANSI header of {module}")
    parameters = []
    for item in (match.group(2) or "").split(","):
        found = re.match(r"\s*parameter\s+(.*?)\b([A-Za-z_]\w*)\s*=\s*(.+?)\s*$", item, re.S)
        if item.strip() and not found:
            fail(f"cannot read the parameter '{item.strip()}' of {module}")
        if found:
            parameters.append((found.group(1).strip(), found.group(2), found.group(3)))
    ports = []
    direction = kind = None
    for item in match.group(3).split(","):
        found = re.match(r"\s*(?:(input|output|inout)\s+)?((?:logic|wire|reg|var)\s+)?(signed\s+)?((?:\[[^\]]+\]\s*)*)([A-Za-z_]\w*)\s*$", item)
        if not found:
            fail(f"cannot read the port '{item.strip()}' of {module}")
        if found.group(1):
            direction = found.group(1)
            kind = (found.group(2) or "logic ").strip() + (" signed" if found.group(3) else "")
            width = re.sub(r"\s+", "", found.group(4))
        elif direction is None:
            fail(f"the port {found.group(5)} of {module} has no direction")
        ports.append({"name": found.group(5), "direction": direction, "type": kind, "width": width})
    return parameters, ports, match.end()


# Plant a one-cycle delay on an output of the top
def plant_delay(text, module, port, clock):
    _, ports, header_end = parse_header(text, module)
    declared = [entry for entry in ports if entry["name"] == port and entry["direction"] == "output"]
    if not declared:
        fail(f"{module} has no output {port}")
    body_start = header_end
    end = text.rfind("endmodule")
    early = port + "_early"
    body = re.sub(r"(?<![\w$.])" + port + r"\b", early, text[body_start:end])
    width = declared[0]["width"] + " " if declared[0]["width"] else ""
    return (text[:body_start]
            + f"\n\n  // Planted one-cycle delay\n  logic {width}{early};\n\n"
            + f"  always_ff @(posedge {clock}) begin\n    {port} <= {early};\n  end\n"
            + body + text[end:])


def declaration(*parts):
    return " ".join(part for part in parts if part)


# Wrapper named as the top, so that the bench instantiates the pair
def wrapper(top, parameters, ports, clocks):
    outputs = [port for port in ports if port["direction"] == "output"]
    lines = [f"// Lock-step pair of {top}", "", "`timescale 1ns / 1ps", ""]
    if parameters:
        lines.append(f"module {top} #(")
        lines.append(",\n".join(f"  parameter {declaration(kind, name)} = {value}" for kind, name, value in parameters))
        lines.append(") (")
    else:
        lines.append(f"module {top} (")
    lines.append(",\n".join("  " + declaration(port["direction"], port["type"], port["width"], port["name"]) for port in ports))
    lines += [");", ""]

    lines.append("  // Outputs of the reference")
    for port in outputs:
        lines.append("  " + declaration(port["type"], port["width"], "reference_" + port["name"]) + ";")
    lines.append("")

    for side in ("reference", "design"):
        if parameters:
            lines.append(f"  {PREFIXES[side]}{top} #(")
            lines.append(",\n".join(f"    .{name} ({name})" for _, name, _ in parameters))
            lines.append(f"  ) {INSTANCES[side]} (")
        else:
            lines.append(f"  {PREFIXES[side]}{top} {INSTANCES[side]} (")
        connections = []
        for port in ports:
            signal = f"reference_{port['name']}" if side == "reference" and port["direction"] == "output" else port["name"]
            connections.append(f"    .{port['name']} ({signal})")
        lines.append(",\n".join(connections))
        lines += ["  );", ""]

    lines += [
        "  // Counts",
        f"  localparam int MISMATCH_LIMIT = {MISMATCH_LIMIT};",
        "  longint samples = 0;",
        "  longint changed = 0;",
        "  longint mismatches = 0;",
    ]
    lines += [f"  longint {clock}_cycles = 0;" for clock in clocks]
    lines += [f"  longint {port['name']}_changes = 0;" for port in outputs]
    lines.append("")
    lines += [f"  always @(posedge {clock}) {clock}_cycles++;" for clock in clocks]
    lines += [
        "",
        "  // Report a mismatch",
        "  // The first one of each port between known values is printed past the limit too, because",
        "  // a port that is unknown at the start would otherwise hide it.",
        "  bit known_shown[string];",
        "",
        "  function automatic void mismatch(string port, bit known, string design_value, string reference_value);",
        "    mismatches++;",
        "    if (mismatches <= MISMATCH_LIMIT || (known && !known_shown.exists(port)))",
        "      $display(\"lockstep: mismatch at %0.3f ns on %s: design %s, reference %s\", $realtime, port, design_value, reference_value);",
        "    if (known) known_shown[port] = 1'b1;",
        "    if (mismatches == MISMATCH_LIMIT) $display(\"lockstep: mismatch limit reached, later ones are counted and only the first between known values of a port is printed\");",
        "    if (mismatches == 1) $error(\"lockstep: the design and the reference differ\");",
        "  endfunction",
        "",
        "  // Compare the values before every edge of every clock",
    ]
    lines += ["  " + declaration(port["type"], port["width"], "last_" + port["name"]) + ";" for port in outputs]
    events = " or ".join(f"posedge {clock} or negedge {clock}" for clock in clocks)
    lines += ["", f"  always @({events}) begin", "    bit any_change;", "    samples++;", "    any_change = 1'b0;"]
    for port in outputs:
        name = port["name"]
        value = f"$sampled({name})"
        reference = f"$sampled(reference_{name})"
        text = "%b" if not port["width"] else "%h"
        lines += [
            f"    if ({value} !== {reference})",
            f"      mismatch(\"{name}\", !$isunknown({{{value}, {reference}}}),",
            f"               $sformatf(\"{text}\", {value}), $sformatf(\"{text}\", {reference}));",
            f"    if ({value} !== last_{name}) begin",
            f"      {name}_changes++;",
            "      any_change = 1'b1;",
            "    end",
            f"    last_{name} = {value};",
        ]
    lines += ["    if (any_change) changed++;", "  end", ""]

    cycles = ", ".join(f"%0d {clock} cycles" for clock in clocks)
    cycle_values = ", ".join(f"{clock}_cycles" for clock in clocks)
    changes = ", ".join(f"{port['name']} %0d" for port in outputs)
    change_values = ", ".join(f"{port['name']}_changes" for port in outputs)
    lines += [
        "  // Summary at the end of the run",
        "  final begin",
        f"    $display(\"lockstep: compared {cycles}, %0d samples, %0d with an output change, %0d mismatches\",",
        f"             {cycle_values}, samples, changed, mismatches);",
        f"    $display(\"lockstep: changes by port: {changes}\",",
        f"             {change_values});",
        "    if (mismatches == 0 && samples > 0) $display(\"LOCKSTEP PASS\");",
        "    else $display(\"LOCKSTEP FAIL\");",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def build(arguments):
    try:
        with open(arguments.description) as handle:
            description = json.load(handle)
    except (OSError, ValueError) as error:
        fail(str(error))
    top = description["top"]
    clocks = [clock["port"] for clock in description.get("clocks", [])]
    if not clocks:
        fail(f"{arguments.description} names no clock")
    period = description["clocks"][0]["period_ns"]
    bench = description.get("bench", {})
    runs = bench.get("plusargs", [])
    if not runs:
        fail(f"{arguments.description} lists no bench run")
    bench_files = [os.path.abspath(path) for path in bench.get("files", [])]

    # Check that the bench does not reach into the slice
    for path in bench_files:
        code = strip_comments(read(path))
        reach = re.search(r"(?<![\w$.])(dut|\$root)\s*\.\s*[A-Za-z_]", code)
        if reach:
            line = code.count("\n", 0, reach.start()) + 1
            fail(f"{path}:{line}: the bench reaches into the slice by a hierarchical name, which the pair would move")

    # Rename both trees
    roots = {"reference": arguments.reference, "design": arguments.design}
    out_files = []
    headers = {}
    models = {}
    for side, root in roots.items():
        files = read_list(os.path.join(root, "rtl", "files.f"), root)
        names, renamed = rename_tree(files, PREFIXES[side])
        if top not in names:
            fail(f"no file of {root}/rtl/files.f declares {top}")
        print(f"lockstep: {side} {root}: {len(files)} files, {len(names)} modules and packages renamed with {PREFIXES[side]}")
        folder = os.path.join(arguments.out, side)
        os.makedirs(folder, exist_ok=True)
        for path, text in renamed.items():
            if re.search(r"\bmodule\s+" + PREFIXES[side] + top + r"\b", strip_comments(text)):
                headers[side] = parse_header(text, PREFIXES[side] + top)[:2]
                if side == "design" and arguments.delay:
                    text = plant_delay(text, PREFIXES[side] + top, arguments.delay, arguments.delay_clock or clocks[0])
                    print(f"lockstep: planted a one-cycle delay on {arguments.delay} of the design")
            target = os.path.join(folder, os.path.basename(path))
            with open(target, "w") as handle:
                handle.write(text)
            out_files.append(os.path.abspath(target))

        # Models shared by both trees
        for path in read_list(os.path.join(root, "tb", "files.f"), root):
            if os.path.abspath(path) in bench_files or os.path.relpath(path, root).startswith("tb" + os.sep):
                continue
            for name, text in module_texts(read(path)).items():
                if name in models and models[name][1] != text:
                    fail(f"the model {name} differs between {models[name][0]} and {path}, so the trees cannot share it")
                models[name] = (path, text)

    # Check that both tops have the same parameters and ports
    reference_parameters, reference_ports = headers["reference"]
    parameters, ports = headers["design"]
    if reference_ports != ports:
        fail(f"the ports of {top} differ between the trees")
    if [name for _, name, _ in reference_parameters] != [name for _, name, _ in parameters]:
        fail(f"the parameters of {top} differ between the trees")

    # Take each model once, from the design's copy where both have it
    model_files = []
    for path, _ in models.values():
        if os.path.abspath(path) not in model_files:
            model_files.append(os.path.abspath(path))
    defined = [name for path in model_files for name in module_texts(read(path))]
    twice = sorted({name for name in defined if defined.count(name) > 1})
    if twice:
        fail("the model files declare " + ", ".join(twice) + " more than once")

    top_file = os.path.join(arguments.out, f"{top}_lockstep.sv")
    with open(top_file, "w") as handle:
        handle.write(wrapper(top, parameters, ports, clocks))
    outputs = [port["name"] for port in ports if port["direction"] == "output"]
    print(f"lockstep: {top} wraps {PREFIXES['reference']}{top} and {PREFIXES['design']}{top}, "
          f"{len(outputs)} outputs compared at both edges of {' and '.join(clocks)}")

    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        for path in model_files + out_files + [os.path.abspath(top_file)] + bench_files:
            handle.write(path + "\n")
    with open(os.path.join(arguments.out, "runs.txt"), "w") as handle:
        for run in runs:
            handle.write(f"{run} +period_ns={period}\n")
    print(f"lockstep: {len(runs)} bench runs at +period_ns={period} in {arguments.out}/runs.txt")


# Verdict of one run from its log
def judge(arguments):
    try:
        with open(arguments.log, errors="replace") as handle:
            log = handle.read()
    except OSError as error:
        print(f"lockstep: cannot read {arguments.log}: {error}")
        return 2
    summary = re.search(r"^lockstep: compared (.*), (\d+) samples, (\d+) with an output change, (\d+) mismatches$", log, re.M)
    found = re.findall(r"^lockstep: mismatch at ([\d.]+) ns on (\w+): design (\S+), reference (\S+)$", log, re.M)
    bench_pass = re.search(r"^BENCH PASS$", log, re.M) is not None
    problems = []
    if arguments.status != 0:
        problems.append(f"exit {arguments.status}")
    if not summary:
        problems.append("no lock-step summary")
    elif int(summary.group(4)) > 0:
        problems.append(f"{summary.group(4)} mismatches")
    if summary and int(summary.group(2)) == 0:
        problems.append("nothing compared")
    if not bench_pass:
        problems.append("no BENCH PASS")

    # Faults armed in both copies alike
    if "+sram_fault=" in arguments.run:
        armed = {side: len(re.findall(rf"^fakeram_256x64: fault armed in \S*\.{INSTANCES[side]}\.", log, re.M)) for side in INSTANCES}
        if armed["reference"] == 0 or armed["reference"] != armed["design"]:
            problems.append(f"faults armed in {armed['reference']} reference and {armed['design']} design memories")

    seconds = time.time() - arguments.started
    counts = f"{summary.group(1)}, {summary.group(2)} samples, {summary.group(3)} with an output change" if summary else "no counts"
    if arguments.expect_mismatch:
        known = [entry for entry in found if entry[1] == arguments.expect_mismatch
                 and not re.search(r"[xXzZ]", entry[2] + entry[3])]
        failed = arguments.status != 0 and summary is not None and int(summary.group(4)) > 0
        if known and failed:
            when, port, design, reference = known[0]
            print(f"FAIL as expected  {seconds:7.1f} s  {arguments.run}  ({port} at {when} ns: design {design}, reference {reference})")
            return 0
        print(f"NOT FAILED as expected  {seconds:7.1f} s  {arguments.run}  (no mismatch on {arguments.expect_mismatch} "
              f"with known values; {'; '.join(problems) or counts})")
        for entry in found[:5]:
            print(f"    mismatch at {entry[0]} ns on {entry[1]}: design {entry[2]}, reference {entry[3]}")
        return 1

    verdict = "FAIL" if problems else "PASS"
    print(f"{verdict:4}  {seconds:7.1f} s  {arguments.run}  ({counts})")
    for problem in problems:
        print(f"    {problem}")
    for entry in found[:5]:
        print(f"    mismatch at {entry[0]} ns on {entry[1]}: design {entry[2]}, reference {entry[3]}")
    for line in re.findall(r"^(?:ERROR|%Error|Error).*$", log, re.M)[:3]:
        print(f"    {line}")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    making = commands.add_parser("build", help="write the pair, its file list and its runs")
    making.add_argument("--reference", required=True, help="root of the reference tree")
    making.add_argument("--design", required=True, help="root of the design tree")
    making.add_argument("--description", required=True, help="design description with the bench runs and clocks")
    making.add_argument("--delay", help="output of the design to delay by one cycle")
    making.add_argument("--delay-clock", help="clock of the planted register, the first clock if not given")
    making.add_argument("--out", required=True)
    judging = commands.add_parser("judge", help="verdict of one run")
    judging.add_argument("log")
    judging.add_argument("--run", required=True, help="plusargs of the run")
    judging.add_argument("--status", type=int, required=True, help="exit status of the simulator")
    judging.add_argument("--started", type=float, required=True, help="start of the run, in seconds since the epoch")
    judging.add_argument("--expect-mismatch", help="port that must differ")
    arguments = parser.parse_args()
    if arguments.command == "build":
        build(arguments)
        return 0
    return judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
