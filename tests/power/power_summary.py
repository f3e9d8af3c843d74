#!/usr/bin/env python3
"""Summary of the slice's power on the workload and on the BIST run"""

import argparse
import glob
import os
import re
import sys

NUMBER = r"[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?"
POWER_LINE = re.compile(r"^power_case (\S+)((?: \S+ " + NUMBER + r")+)\s*$", re.M)
WINDOW_OPEN = re.compile(r"^activity: window opens at cycle (\d+), (" + NUMBER + r") ns", re.M)
WINDOW_CLOSE = re.compile(r"^activity: window closes at cycle (\d+), (" + NUMBER + r") ns, (" + NUMBER + r") ns long", re.M)
IR_TOTAL = re.compile(r"^Total power\s*:\s*(" + NUMBER + r")\s*W\s*$", re.M)
MEMORY_ENABLE = re.compile(r"^activity: \d+ memories, .* all together in (" + NUMBER + r")% of their cycles", re.M)
SECONDS = re.compile(r"^(simulation|power)_s (\d+)$", re.M)


def cannot_run(message):
    print(f"power summary: cannot run: {message}")
    sys.exit(2)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        cannot_run(f"cannot read {path}: {error.strerror}")


def read_case(name, simulation_log, power_log, times):
    # Read the power figures
    text = read(power_log)
    match = POWER_LINE.search(text)
    if not match or match.group(1) != name:
        cannot_run(f"no power_case line for {name} in {power_log}")
    words = match.group(2).split()
    figures = {key: float(value) for key, value in zip(words[0::2], words[1::2])}
    for key in ("total_mw", "memories_mw", "engines_mw", "top_mw", "clock_mw", "with_memory_extra_mw", "annotated_pct"):
        if key not in figures:
            cannot_run(f"no {key} for {name} in {power_log}")

    # Read the window from the simulation
    text = read(simulation_log)
    opened = WINDOW_OPEN.search(text)
    closed = WINDOW_CLOSE.search(text)
    if not opened or not closed:
        cannot_run(f"no activity window in {simulation_log}")
    enable = MEMORY_ENABLE.search(text)
    if not enable:
        cannot_run(f"no memory enable share in {simulation_log}")
    figures["memory_enable_pct"] = float(enable.group(1))
    cycles = int(closed.group(1)) - int(opened.group(1))
    if cycles <= 0:
        cannot_run(f"an empty activity window in {simulation_log}")
    figures["period_ns"] = float(closed.group(3)) / cycles
    figures["window"] = (f"cycles {opened.group(1)} to {closed.group(1)} "
                         f"({int(closed.group(1)) - int(opened.group(1))}), "
                         f"{float(opened.group(2)):.1f} to {float(closed.group(2)):.1f} ns")

    # Read the run times
    figures["seconds"] = dict(SECONDS.findall(read(times)))
    for step in ("simulation", "power"):
        if step not in figures["seconds"]:
            cannot_run(f"no {step} time in {times}")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", nargs=4, action="append", required=True,
                        metavar=("NAME", "SIMULATION_LOG", "POWER_LOG", "TIMES"))
    parser.add_argument("--memories", type=int, default=24)
    parser.add_argument("--memory-extra-mw", type=float, default=1.5)
    parser.add_argument("--record", required=True, help="sign-off record of the slice, or none")
    parser.add_argument("--period-ns", type=float, help="the clock period that the bench must have simulated")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    cases = {name: read_case(name, *files) for name, *files in arguments.case}
    for name in ("workload", "bist"):
        if name not in cases:
            cannot_run(f"no {name} case given")

    # One line a case
    lines = []
    for name, figures in cases.items():
        lines.append(
            f"{name:9s} total_mw {figures['total_mw']:.3f} memories_mw {figures['memories_mw']:.3f} "
            f"engines_mw {figures['engines_mw']:.3f} top_mw {figures['top_mw']:.3f} clock_mw {figures['clock_mw']:.3f} "
            f"with_memory_extra_mw {figures['with_memory_extra_mw']:.3f} memory_enable_pct {figures['memory_enable_pct']:.2f} "
            f"annotated_pct {figures['annotated_pct']:.2f} period_ns {figures['period_ns']:.4f} "
            f"window {figures['window']} simulation_s {figures['seconds']['simulation']} "
            f"power_s {figures['seconds']['power']}")

    # Compare the cases, with the memories as Liberty gives them and with the sign-off adder
    workload = cases["workload"]
    bist = cases["bist"]
    extra_mw = arguments.memories * arguments.memory_extra_mw
    # The Liberty of the memory charges every clock edge alike, whether the memory is enabled or
    # not, so a third ratio scales the extra by the share of cycles in which the memories were
    # enabled, taking it as the power of a memory enabled in every cycle.
    weighted = {name: figures["total_mw"] + extra_mw * figures["memory_enable_pct"] / 100.0
                for name, figures in cases.items()}
    lines.append(
        f"bist_over_workload {bist['total_mw'] / workload['total_mw']:.3f} "
        f"with_memory_extra {bist['with_memory_extra_mw'] / workload['with_memory_extra_mw']:.3f} "
        f"with_memory_extra_by_enable_share {weighted['bist'] / weighted['workload']:.3f} "
        f"(memory extra {arguments.memories} x {arguments.memory_extra_mw} mW = {extra_mw:.1f} mW; "
        f"by enable share bist {weighted['bist']:.3f} mW, workload {weighted['workload']:.3f} mW)")

    # Check the simulated clock against the grade's, to the bench's resolution of 1 ps a half period
    status = 0
    if arguments.period_ns is not None:
        for name, figures in cases.items():
            if abs(figures["period_ns"] - arguments.period_ns) > 0.002:
                lines.append(f"period: {name} simulated {figures['period_ns']:.4f} ns, not {arguments.period_ns} ns")
                status = 1

    # Compare with the total of the sign-off IR check
    # "--record none" leaves the comparison out, for a layout that this build does not sign off
    # (an earlier release, signed off by its own release run), and the summary says so.
    if arguments.record == "none":
        logs, totals = [], []
    else:
        logs = sorted(glob.glob(os.path.join(arguments.record, "ir", "*.log")))
        totals = [(path, match.group(1)) for path in logs for match in [IR_TOTAL.search(read(path))] if match]
    if arguments.record == "none":
        lines.append("signoff_ir_total_mw not compared: no sign-off record named (--record none)")
    elif not totals:
        lines.append(f"signoff_ir_total_mw not found in {os.path.join(arguments.record, 'ir')}")
        status = 1
    else:
        # The log gives the total to three digits only
        path, text = max(totals, key=lambda item: float(item[1]))
        ir_mw = float(text) * 1e3
        verdicts = []
        for name, figures in cases.items():
            bounded = "bounds" if ir_mw >= figures["total_mw"] else "does not bound"
            verdicts.append(f"{bounded} {name} ({ir_mw - figures['total_mw']:+.1f} mW, "
                            f"{ir_mw - figures['with_memory_extra_mw']:+.1f} mW against its figure with the memory extra)")
        lines.append(f"signoff_ir_total_mw {ir_mw:.0f} ({text} W in {path}): {', '.join(verdicts)}")

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"power summary: written to {arguments.output}")
    sys.exit(status)


if __name__ == "__main__":
    main()
