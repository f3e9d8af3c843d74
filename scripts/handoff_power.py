#!/usr/bin/env python3
"""Power and IR-drop reports of the hand-off"""

import argparse
import glob
import os
import re
import sys

NUMBER = r"[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?"
POWER_LINE = re.compile(r"^power_case (\S+)((?: \S+ " + NUMBER + r")+)\s*$", re.M)
POWER_HEADER = re.compile(r"^power: case (\S+), corner (\S+), mode (\S+), activity (\S+)$", re.M)
WINDOW = re.compile(r"^activity: window (?:opens|closes) at .*$", re.M)
WINDOW_CHECK = re.compile(r"^activity_window_\S+ .* (?:PASS|FAIL)$", re.M)
MEMORY_ENABLE = re.compile(r"^activity: \d+ memories, .*$", re.M)
INSTANCE_LINE = re.compile(r"^instance_power rows (\d+) total_mw (" + NUMBER + r") engines (\d+) annotated_pct (" + NUMBER + r")$", re.M)
ESTIMATE_FOUND = re.compile(r"^ir_estimate: \d+ of \d+ instances found, .*$", re.M)
ESTIMATE_FED = re.compile(r"^ir_estimate: \w+ fed at \d+ points, squares of [\d.]+ um$", re.M)
DROP_LINE = re.compile(r"^(\w+) worst drop (" + NUMBER + r") mV \((" + NUMBER + r")%\) at (\S+) \((" + NUMBER + r"), (" + NUMBER + r")\)$", re.M)
TOTAL_POWER = re.compile(r"^Total power\s*:\s*(" + NUMBER + r")\s*W\s*$", re.M)
RECORD_LINES = re.compile(r"^.*(?:Net\s*:|Supply voltage|Worstcase IR drop|Percentage drop|Total power).*$", re.M)


def cannot_run(message):
    print(f"handoff power: cannot run: {message}")
    sys.exit(2)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        cannot_run(f"cannot read {path}: {error.strerror}")


def found(pattern, text, what, path, every=False):
    matches = pattern.findall(text) if every else [match.group(0) for match in [pattern.search(text)] if match]
    if not matches:
        cannot_run(f"no {what} in {path}")
    return matches


def write(path, title, sections):
    lines = [title]
    for heading, body in sections:
        if not body or not any(line.strip() for line in body):
            cannot_run(f"the section '{heading}' of {path} came out empty")
        lines += ["", f"== {heading}", ""] + body
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff power: wrote {path}")


def power_report(power_dir, cases):
    sections = []
    figures = {}
    for case in cases:
        power_log = os.path.join(power_dir, f"{case}_power.log")
        simulation_log = os.path.join(power_dir, f"{case}_simulation.log")
        power_text = read(power_log)
        simulation_text = read(simulation_log)
        header = POWER_HEADER.search(power_text)
        line = POWER_LINE.search(power_text)
        if not header or not line or line.group(1) != case:
            cannot_run(f"no power_case line for {case} in {power_log}")
        words = line.group(2).split()
        figures[case] = {key: float(value) for key, value in zip(words[0::2], words[1::2])}
        body = [f"corner {header.group(2)}, mode {header.group(3)}, routed netlists with their parasitics",
                *found(WINDOW, simulation_text, "activity window", simulation_log, every=True),
                *found(WINDOW_CHECK, simulation_text, "window check", simulation_log, every=True),
                *found(MEMORY_ENABLE, simulation_text, "memory enable share", simulation_log),
                ""]
        body += [f"{key:22s} {value:10.3f}" for key, value in figures[case].items()]
        sections.append((f"{case} (from {power_log})", body))
    if "workload" in figures and "bist" in figures:
        ratio = figures["bist"]["total_mw"] / figures["workload"]["total_mw"]
        sections.append(("BIST run against the workload", [f"bist_over_workload {ratio:.3f}"]))
    return sections, figures


def ir_report(estimate_dir, record, memory_mw):
    summary_path = os.path.join(estimate_dir, "summary.txt")
    log_path = os.path.join(estimate_dir, "estimate.log")
    instances_path = os.path.join(estimate_dir, "instances.log")
    summary = read(summary_path)
    log = read(log_path)
    instances = read(instances_path)
    drops = DROP_LINE.findall(summary)
    if len(drops) < 2:
        cannot_run(f"{len(drops)} rails in {summary_path}, two expected")
    rows = [f"{'rail':5s} {'drop_mv':>8s} {'drop_pct':>8s}  worst instance (x, y in um)"]
    for net, millivolts, percent, instance, x, y in drops:
        rows.append(f"{net:5s} {float(millivolts):8.1f} {float(percent):8.2f}  {instance} ({x}, {y})")
    instance_line = INSTANCE_LINE.search(instances)
    if not instance_line:
        cannot_run(f"no instance_power line in {instances_path}")
    totals = TOTAL_POWER.findall(log)
    if not totals:
        cannot_run(f"no total power of the solver in {log_path}")
    formed = [
        f"instance power of the workload's window: {instance_line.group(1)} instances of the final layout, "
        f"{float(instance_line.group(2)):.1f} mW at TT, mode func, {instance_line.group(4)}% of the pins annotated",
        f"each engine is one instance, the sum of its cells; each memory adds {memory_mw} mW to its Liberty power",
        *found(ESTIMATE_FOUND, log, "instance count", log_path),
        *found(ESTIMATE_FED, log, "feed points", log_path, every=True),
        f"total power of the solver: {', '.join(f'{float(total) * 1e3:.1f} mW' for total in totals)}",
        "supply 0.7 V, feed points at the bumps (M9), resistances of the sign-off's ASAP7 set",
    ]
    sections = [
        ("worst drop of each rail (estimate)", rows),
        ("power of the estimate and how it was formed", formed),
    ]
    maps = {}
    rail = None
    for line in summary.splitlines():
        match = DROP_LINE.match(line)
        if match:
            rail = match.group(1)
            maps[rail] = []
        elif rail:
            maps[rail].append(line)
    for rail, lines in maps.items():
        sections.append((f"drop map of {rail}, mV, worst in each 25 um tile, north at the top", lines))
    if record == "none":
        sections.append(("sign-off record", ["left out: HANDOFF_RECORD=none, so no sign-off figure stands beside the estimate"]))
    else:
        logs = sorted(glob.glob(os.path.join(record, "ir", "*.log")))
        if not logs:
            cannot_run(f"no IR log in {os.path.join(record, 'ir')}")
        quoted = []
        for path in logs:
            quoted += [f"{os.path.basename(path)}: {line.strip()}" for line in RECORD_LINES.findall(read(path))]
        sections.append((f"sign-off record ({record})", quoted))
    return sections, drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="folder of the power cases")
    parser.add_argument("--cases", nargs="+", default=["workload", "bist"])
    parser.add_argument("--estimate", required=True, help="folder of the instance power and the IR estimate")
    parser.add_argument("--record", required=True, help="sign-off record of the slice, or none")
    parser.add_argument("--memory-mw", type=float, default=1.5, help="allowance that the estimate adds to each memory")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.record != "none" and not os.path.isdir(arguments.record):
        cannot_run(f"no sign-off record at {arguments.record}; name it, or give none to leave it out")
    os.makedirs(arguments.out, exist_ok=True)

    # Power of each case
    sections, figures = power_report(arguments.power, arguments.cases)
    write(os.path.join(arguments.out, "power.txt"), "Power of the slice on the workload and on the BIST run", sections)

    # Drop of each rail
    sections, drops = ir_report(arguments.estimate, arguments.record, arguments.memory_mw)
    write(os.path.join(arguments.out, "ir.txt"), "Static IR drop of the slice at the workload's power", sections)

    for case, values in figures.items():
        print(f"handoff_power {case} total_mw {values['total_mw']:.1f} memories_mw {values['memories_mw']:.1f} "
              f"engines_mw {values['engines_mw']:.1f}")
    for net, millivolts, percent, instance, x, y in drops:
        print(f"handoff_ir {net} {float(millivolts):.1f} mV {float(percent):.2f}% at {instance} ({x}, {y})")


if __name__ == "__main__":
    main()
