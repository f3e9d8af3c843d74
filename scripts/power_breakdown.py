#!/usr/bin/env python3
"""Power of the slice by unit and by kind"""

import argparse
import collections
import csv
import re
import sys

NUMBER = r"[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?"
POWER_LINE = re.compile(r"^power_case (\S+)((?: \S+ " + NUMBER + r")+)\s*$", re.M)
BREAKDOWN_LINE = re.compile(r"^breakdown_case (\S+)((?: \S+ " + NUMBER + r")+)\s*$", re.M)
MEMORY_ENABLE = re.compile(r"^activity: \d+ memories, .* all together in (" + NUMBER + r")% of their cycles", re.M)
WINDOW_CLOSE = re.compile(r"^activity: window closes at cycle (\d+), (" + NUMBER + r") ns, (" + NUMBER + r") ns long", re.M)
WINDOW_OPEN = re.compile(r"^activity: window opens at cycle (\d+), ", re.M)
CONNECTION = re.compile(r"\.([A-Za-z_]\w*)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;", re.M)
ENABLE_TYPE = re.compile(r"\$_S?DFF[A-Z]*E_")

KINDS = ("memory clock", "memory other", "clock network", "registers", "combinational logic", "leakage", "engines")
HOLD = ("hold",)
REPAIR = ("rebuffer", "load_slew", "remap", "split", "wire", "max_length")
PORT_BUFFERS = ("input", "output")


def cannot_run(message):
    print(f"power breakdown: cannot run: {message}")
    sys.exit(2)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        cannot_run(f"cannot read {path}: {error.strerror}")


def figures_of(pattern, text, name, path):
    match = pattern.search(text)
    if not match or match.group(1) != name:
        cannot_run(f"no figure line for {name} in {path}")
    words = match.group(2).split()
    return {key: float(value) for key, value in zip(words[0::2], words[1::2])}


def read_rows(path):
    rows = []
    text = read(path)
    lines = text.splitlines()
    header = "instance master class internal_w switching_w leakage_w total_w clock_pin_internal_w clock_density output_density"
    if not lines or lines[0].split("\t") != header.split():
        cannot_run(f"{path} does not start with the instance header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 10:
            cannot_run(f"{path} line {number} has {len(fields)} fields, not 10")
        try:
            values = [float(value) for value in fields[3:]]
        except ValueError:
            cannot_run(f"{path} line {number} holds a number that does not parse")
        rows.append(dict(instance=fields[0], master=fields[1], cls=fields[2],
                         internal=values[0], switching=values[1], leakage=values[2], total=values[3],
                         clock_pin=values[4], clock_density=values[5], output_density=values[6]))
    if not rows:
        cannot_run(f"no instance rows in {path}")
    return rows


def read_groups(path):
    groups = {}
    lines = read(path).splitlines()
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            groups[fields[0]] = [float(value) for value in fields[1:5]]
        except (ValueError, IndexError):
            cannot_run(f"{path} line {number} does not parse")
    for name in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        if name not in groups:
            cannot_run(f"no {name} group in {path}")
    return groups


def read_masters(path):
    directions = {}
    for number, line in enumerate(read(path).splitlines()[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 3:
            cannot_run(f"{path} line {number} does not parse")
        directions[(fields[0], fields[1])] = fields[2]
    if not directions:
        cannot_run(f"no master pins in {path}")
    return directions


def read_netlist(path, top):
    """Instances of the top module with their pins' nets, and the top's ports"""
    # Find the top module and its ports
    text = read(path)
    start = re.search(r"^module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        cannot_run(f"no module {top} in {path}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = {}
    for direction, msb, lsb, name in PORT.findall(body):
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    # Split the instances into pins and nets
    instances = {}
    for statement in body.split(";"):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("input", "output", "wire", "assign", "module"):
            continue
        master, name, connections = match.groups()
        pins = {}
        for pin, value in CONNECTION.findall(connections.strip()):
            nets = [re.sub(r"\s+", "", net).lstrip("\\") for net in NET.findall(value)]
            pins[pin] = nets
        instances[name.lstrip("\\")] = (master, pins)
    if not instances:
        cannot_run(f"no instances of {top} in {path}")
    return instances, ports


def register_unit(name):
    head = name.split(".")[0]
    if head.startswith("g_sram["):
        return "g_sram[*].u_wrap"
    if head.startswith("scan_lockup"):
        return "scan"
    if "." not in name:
        return None
    return head


def bank_of(name):
    base = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    base = re.sub(r"^g_sram\[\d+\]", "g_sram[*]", base)
    return re.sub(r"\[\d+\]$", "", base)


def attribute_units(rows, instances, ports, directions):
    """Unit shares of every logic cell, from the units of what it drives or else what drives it"""
    # Connect drivers and loads by net
    by_name = {row["instance"]: row for row in rows}
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            direction = directions.get((master, pin))
            if direction is None:
                cannot_run(f"no direction for pin {pin} of {master} ({name})")
            for net in nets:
                if direction == "output":
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = ("<input>", port)
        else:
            loads[port].append(("<output>", port))

    def endpoint_unit(name, pin):
        """The unit that a load names, None for a cell that passes the question on, '' for none"""
        if name == "<output>":
            return ""
        row = by_name.get(name)
        if row is None:
            return ""
        cls = row["cls"]
        if cls == "sequential":
            if pin in ("SE", "SI") or name.startswith("scan_lockup"):
                return "scan"
            return register_unit(name) or ""
        if cls == "memory":
            return "clock tree" if pin == "clk" else "g_sram[*].u_wrap"
        if cls.startswith("engine"):
            return ""
        if cls == "clock_gate":
            return register_unit(name) or "clock tree"
        if cls == "clock":
            return "clock tree"
        return None

    def source_unit(name, pin):
        if name == "<input>":
            return "ports"
        row = by_name.get(name)
        if row is None:
            return ""
        cls = row["cls"]
        if cls == "sequential":
            return register_unit(name) or ""
        if cls == "memory":
            return "g_sram[*].u_wrap"
        if cls.startswith("engine"):
            return "engine outputs"
        if cls in ("clock", "clock_gate"):
            return "clock tree"
        return None

    # List each logic cell's loads and drivers
    logic = [name for name, row in by_name.items() if row["cls"] in ("logic", "physical") and name in instances]
    fanout = {}
    fanin = {}
    for name in logic:
        master, pins = instances[name]
        outs = []
        ins = []
        for pin, nets in pins.items():
            for net in nets:
                if directions[(master, pin)] == "output":
                    outs.extend(loads.get(net, []))
                elif net in drivers:
                    ins.append(drivers[net])
        fanout[name] = outs
        fanin[name] = ins

    def propagate(order, edges, terminal):
        shares = {}
        for name in order:
            total = collections.Counter()
            for other, pin in edges[name]:
                unit = terminal(other, pin)
                if unit is None:
                    for key, weight in shares.get(other, {}).items():
                        total[key] += weight
                elif unit:
                    total[unit] += 1.0
            weight_sum = sum(total.values())
            shares[name] = {key: weight / weight_sum for key, weight in total.items()} if weight_sum else {}
        return shares

    # Order the logic cells from the loads back and from the drivers on
    successors = {name: [other for other, _ in fanout[name] if other in fanout] for name in logic}
    indegree = collections.Counter()
    for name in logic:
        for other in successors[name]:
            indegree[other] += 1
    ready = [name for name in logic if indegree[name] == 0]
    forward_order = []
    while ready:
        name = ready.pop()
        forward_order.append(name)
        for other in successors[name]:
            indegree[other] -= 1
            if indegree[other] == 0:
                ready.append(other)
    looped = set(logic) - set(forward_order)
    backward = propagate(forward_order, fanin, source_unit)
    forward = propagate(list(reversed(forward_order)), fanout, endpoint_unit)
    # Prefer the units driven, then the units driving
    units = {}
    for name in logic:
        units[name] = forward.get(name) or backward.get(name) or {"unassigned": 1.0}
    return units, len(looped)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", nargs=5, action="append", required=True,
                        metavar=("NAME", "BREAKDOWN_LOG", "BREAKDOWN_DIR", "POWER_LOG", "SIMULATION_LOG"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="qlb_slice")
    parser.add_argument("--memory-extra-mw", type=float, required=True)
    parser.add_argument("--signoff-csv", help="sign-off figures, for the reconciliation with power_mw")
    parser.add_argument("--signoff-row", default="", help="the slice's configuration in the sign-off figures")
    parser.add_argument("--engine-row", default="", help="the engine's configuration in the sign-off figures")
    parser.add_argument("--tolerance-mw", type=float, default=0.01)
    parser.add_argument("--banks", type=int, default=25)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    lines = []
    status = 0

    def say(text=""):
        lines.append(text)

    def mw(watts):
        return watts * 1e3

    # Read the sign-off figures where asked
    signoff = {}
    if arguments.signoff_csv and arguments.signoff_row:
        with open(arguments.signoff_csv) as handle:
            for row in csv.DictReader(handle):
                signoff[(row["name"], row["figure"])] = float(row["value"])
        for key in ((arguments.signoff_row, "power_mw"), (arguments.engine_row, "power_mw")):
            if key not in signoff:
                cannot_run(f"no {key[1]} of {key[0]} in {arguments.signoff_csv}")

    netlist = None
    for name, breakdown_log, breakdown_dir, power_log, simulation_log in arguments.case:
        print(f"power breakdown: {name}")
        compare = figures_of(POWER_LINE, read(power_log), name, power_log)
        for key in ("total_mw", "memories_mw", "engines_mw", "top_mw", "clock_mw"):
            if key not in compare:
                cannot_run(f"no {key} for {name} in {power_log}")
        breakdown = figures_of(BREAKDOWN_LINE, read(breakdown_log), name, breakdown_log)
        simulation = read(simulation_log)
        enable = MEMORY_ENABLE.search(simulation)
        opened = WINDOW_OPEN.search(simulation)
        closed = WINDOW_CLOSE.search(simulation)
        if not enable or not opened or not closed:
            cannot_run(f"no window or memory enable share in {simulation_log}")
        enable_share = float(enable.group(1)) / 100.0
        period_ns = float(closed.group(3)) / (int(closed.group(1)) - int(opened.group(1)))
        rows = read_rows(f"{breakdown_dir}/{name}_instances.tsv")
        groups = read_groups(f"{breakdown_dir}/{name}_groups.tsv")
        directions = read_masters(f"{breakdown_dir}/masters.tsv")
        if netlist is None:
            print(f"power breakdown: reading {arguments.netlist}")
            netlist = read_netlist(arguments.netlist, arguments.top)
        instances, ports = netlist
        print(f"power breakdown: {len(rows)} rows, {len(instances)} instances in the netlist")

        # Check the rows against the power tool's own groups
        classes = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
        for row in rows:
            cls = row["cls"]
            base = cls[len("engine_"):] if cls.startswith("engine_") else cls
            group = ("Macro" if base == "memory" else "Clock" if base in ("clock", "clock_gate") else
                     "Sequential" if base == "sequential" else "Combinational")
            for index, key in enumerate(("internal", "switching", "leakage", "total")):
                classes[group][index] += row[key]
        for group in ("Sequential", "Combinational", "Clock", "Macro"):
            gap = mw(classes[group][3] - groups[group][3])
            if abs(gap) > arguments.tolerance_mw:
                say(f"check: {name} {group} rows {mw(classes[group][3]):.3f} mW against the report's "
                    f"{mw(groups[group][3]):.3f} mW")
                status = 1

        # Sum the kinds
        kinds = collections.OrderedDict((kind, 0.0) for kind in KINDS)
        detail = collections.OrderedDict()

        def add(kind, part, watts):
            kinds[kind] += watts
            detail[(kind, part)] = detail.get((kind, part), 0.0) + watts

        for row in rows:
            cls = row["cls"]
            name_ = row["instance"]
            active = row["internal"] + row["switching"]
            if cls == "memory":
                add("memory clock", "clock pin internal", row["clock_pin"])
                add("memory other", "other pins' internal", row["internal"] - row["clock_pin"])
                add("memory other", "output switching", row["switching"])
                add("memory other", "leakage", row["leakage"])
            elif cls.startswith("engine"):
                add("engines", cls[len("engine_"):], row["total"])
            elif cls == "clock":
                part = "memory clock buffers" if name_.startswith("sram_clock") else "clock tree buffers"
                add("clock network", part, active)
                add("leakage", "clock cells", row["leakage"])
            elif cls == "clock_gate":
                add("clock network", "clock gates", active)
                add("leakage", "clock cells", row["leakage"])
            elif cls == "sequential":
                add("clock network", "register clock pins", row["clock_pin"])
                add("registers", "internal without the clock pin", row["internal"] - row["clock_pin"])
                add("registers", "output switching", row["switching"])
                add("leakage", "registers", row["leakage"])
            else:
                prefix = re.match(r"[a-z_]*", name_).group(0).rstrip("_")
                part = ("hold buffers" if prefix in HOLD else
                        "repair buffers" if prefix in REPAIR else
                        "port buffers" if prefix in PORT_BUFFERS else "synthesized logic")
                add("combinational logic", part, active)
                add("leakage", "logic", row["leakage"])
        total = sum(kinds.values())

        # Check the kinds against the power comparison
        checks = [("total", mw(total), compare["total_mw"]),
                  ("memories", mw(kinds["memory clock"] + kinds["memory other"]), compare["memories_mw"]),
                  ("engines", mw(kinds["engines"]), compare["engines_mw"]),
                  ("clock cells", mw(classes["Clock"][3]), compare["clock_mw"]),
                  ("breakdown total", breakdown["total_mw"], compare["total_mw"])]
        for label, ours, theirs in checks:
            verdict = "PASS" if abs(ours - theirs) <= arguments.tolerance_mw + 0.0005 else "FAIL"
            say(f"check: {name} {label} {ours:.3f} mW, power comparison {theirs:.3f} mW {verdict}")
            if verdict == "FAIL":
                status = 1

        memories = sum(1 for row in rows if row["cls"] == "memory")
        engines = len({row["instance"] for row in rows if row["cls"].startswith("engine")})
        extra_mw = memories * arguments.memory_extra_mw
        clock_rows = [row for row in rows if row["cls"] == "memory" and row["clock_density"] > 0]
        energy_pj = (sum(row["clock_pin"] / row["clock_density"] for row in clock_rows) / len(clock_rows) * 1e12
                     if clock_rows else 0.0)
        say()
        say(f"{name}: {mw(total):.3f} mW at TT over cycles {opened.group(1)} to {closed.group(1)}, "
            f"clock {period_ns * 1e3:.1f} ps, memories enabled in {enable_share * 100:.2f}% of their cycles")
        say()
        say(f"{'kind':28s} {'mW':>9s} {'share':>7s}")
        for kind, watts in kinds.items():
            say(f"{kind:28s} {mw(watts):9.3f} {100 * watts / total:6.1f}%")
            for (detail_kind, part), part_watts in detail.items():
                if detail_kind == kind and part_watts != 0.0 and len([1 for k, _ in detail if k == kind]) > 1:
                    say(f"  {part:26s} {mw(part_watts):9.3f}")
        say(f"{'total':28s} {mw(total):9.3f}")
        say(f"{'memory allowance':28s} {extra_mw:9.3f} ({memories} x {arguments.memory_extra_mw} mW, outside the total)")
        say(f"memory clock energy {energy_pj:.3f} pJ a cycle per memory")

        # Attribute the top's cells to units
        print(f"power breakdown: {name} units")
        shares, looped = attribute_units(rows, instances, ports, directions)
        columns = ("clock", "registers", "logic", "leakage", "total")
        units = collections.defaultdict(lambda: dict.fromkeys(columns, 0.0))
        cells = collections.Counter()

        def charge(unit, column, watts):
            units[unit][column] += watts
            units[unit]["total"] += watts

        for row in rows:
            cls = row["cls"]
            name_ = row["instance"]
            if cls == "memory":
                charge("memories", "clock", row["clock_pin"])
                charge("memories", "registers", row["internal"] - row["clock_pin"] + row["switching"])
                charge("memories", "leakage", row["leakage"])
                cells["memories"] += 1
            elif cls.startswith("engine"):
                charge("engines", "logic", row["total"])
            elif cls == "clock":
                charge("clock tree", "clock", row["internal"] + row["switching"])
                charge("clock tree", "leakage", row["leakage"])
                cells["clock tree"] += 1
            elif cls == "clock_gate":
                unit = register_unit(name_) or "clock tree"
                charge(unit, "clock", row["internal"] + row["switching"])
                charge(unit, "leakage", row["leakage"])
                cells[unit] += 1
            elif cls == "sequential":
                unit = register_unit(name_) or "unassigned"
                charge(unit, "clock", row["clock_pin"])
                charge(unit, "registers", row["internal"] - row["clock_pin"] + row["switching"])
                charge(unit, "leakage", row["leakage"])
                cells[unit] += 1
            elif name_ in shares:
                for unit, weight in shares[name_].items():
                    charge(unit, "logic", weight * (row["internal"] + row["switching"]))
                    charge(unit, "leakage", weight * row["leakage"])
                    cells[unit] += weight
            elif row["total"] != 0.0:
                charge("unassigned", "logic", row["internal"] + row["switching"])
                charge("unassigned", "leakage", row["leakage"])
        cells["engines"] = engines
        unit_total = sum(values["total"] for values in units.values())
        if abs(mw(unit_total - total)) > arguments.tolerance_mw:
            say(f"check: {name} units add up to {mw(unit_total):.3f} mW, kinds to {mw(total):.3f} mW FAIL")
            status = 1
        say()
        say(f"{'unit':20s} {'cells':>7s} {'clock':>8s} {'registers':>9s} {'logic':>8s} {'leakage':>8s} {'total':>8s}")
        for unit, values in sorted(units.items(), key=lambda item: -item[1]["total"]):
            say(f"{unit:20s} {cells[unit]:7.0f} " + " ".join(f"{mw(values[column]):8.3f}" if column != "registers"
                                                             else f"{mw(values[column]):9.3f}" for column in columns))
        say(f"memories: clock is the clock pin, registers the other pins and outputs; engines: all in logic; "
            f"{looped} logic cells in loops, left unassigned")

        # Rank the register banks by their clock pins' power
        banks = collections.defaultdict(lambda: dict(bits=0, clock=0.0, other=0.0, toggles=0.0, enable=False))
        for row in rows:
            if row["cls"] != "sequential" or register_unit(row["instance"]) in (None, "scan"):
                continue
            bank = banks[bank_of(row["instance"])]
            bank["bits"] += 1
            bank["clock"] += row["clock_pin"]
            bank["other"] += row["internal"] - row["clock_pin"] + row["switching"] + row["leakage"]
            if row["clock_density"] > 0:
                bank["toggles"] += row["output_density"] / (row["clock_density"] / 2.0)
            bank["enable"] |= bool(ENABLE_TYPE.search(row["instance"]))
        say()
        say(f"{'register bank':44s} {'bits':>5s} {'enable':>6s} {'clock mW':>9s} {'other mW':>9s} {'toggles/bit/cycle':>18s}")
        for bank, values in sorted(banks.items(), key=lambda item: -item[1]["clock"])[:arguments.banks]:
            say(f"{bank:44s} {values['bits']:5d} {'yes' if values['enable'] else 'no':>6s} {mw(values['clock']):9.3f} "
                f"{mw(values['other']):9.3f} {values['toggles'] / values['bits']:18.4f}")
        enabled = [values for values in banks.values() if values["enable"]]
        say(f"registers with an enable: {sum(v['bits'] for v in enabled)} bits in {len(enabled)} banks, "
            f"clock pins {mw(sum(v['clock'] for v in enabled)):.3f} mW")
        idle = [row for row in rows if row["cls"] == "sequential" and row["output_density"] == 0.0]
        say(f"registers whose output never switched in the window: {len(idle)} bits, "
            f"clock pins {mw(sum(row['clock_pin'] for row in idle)):.3f} mW")
        idle_units = collections.Counter()
        for row in idle:
            idle_units[register_unit(row["instance"]) or "unassigned"] += row["clock_pin"]
        say("  by unit: " + ", ".join(f"{unit} {mw(watts):.3f}" for unit, watts in idle_units.most_common()))

        # Estimate the memory clock gates in sign-off's terms
        gates = [row for row in rows if row["cls"] == "clock_gate"]
        gate_mw = mw(sum(row["total"] for row in gates) / len(gates)) if gates else 0.0
        if not gates:
            say("no clock gate in the build to price one by, so the gates count as nothing")
        saved_mw = mw(kinds["memory clock"]) * (1.0 - enable_share)
        say()
        say(f"memory clock gates: {mw(kinds['memory clock']):.3f} mW of memory clock, "
            f"{100 * (1 - enable_share):.2f}% of it in disabled cycles, {saved_mw:.3f} mW; "
            f"{memories} gates at the {gate_mw:.4f} mW of the {len(gates)} present, {memories * gate_mw:.3f} mW; "
            f"net saving {saved_mw - memories * gate_mw:.3f} mW")
        if signoff and name == "workload":
            engine_mw = signoff[(arguments.engine_row, "power_mw")]
            signoff_mw = signoff[(arguments.signoff_row, "power_mw")]
            terms = mw(total) - mw(kinds["engines"]) + engines * engine_mw + extra_mw
            say(f"sign-off's terms: {mw(total):.3f} - {mw(kinds['engines']):.3f} engines in the slice "
                f"+ {engines} x {engine_mw} mW engines + {extra_mw:.1f} mW allowance = {terms:.3f} mW; "
                f"{arguments.signoff_row} power_mw {signoff_mw} mW ({signoff_mw - terms:+.3f} mW)")
            say(f"with memory clock gates: {terms - saved_mw + memories * gate_mw:.3f} mW in sign-off's terms")
        elif signoff:
            engine_mw = signoff[(arguments.engine_row, "power_mw")]
            terms = mw(total) - mw(kinds["engines"]) + engines * engine_mw + extra_mw
            say(f"sign-off's terms: {mw(total):.3f} - {mw(kinds['engines']):.3f} engines in the slice "
                f"+ {engines} x {engine_mw} mW engines + {extra_mw:.1f} mW allowance = {terms:.3f} mW; "
                f"with memory clock gates {terms - saved_mw + memories * gate_mw:.3f} mW")
        say(f"breakdown_summary {name} total_mw {mw(total):.3f} " +
            " ".join(f"{kind.replace(' ', '_')}_mw {mw(watts):.3f}" for kind, watts in kinds.items()) +
            f" memory_extra_mw {extra_mw:.3f} memory_gate_saving_mw {saved_mw - memories * gate_mw:.3f}")
        say()

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"power breakdown: written to {arguments.output}")
    sys.exit(status)


if __name__ == "__main__":
    main()
