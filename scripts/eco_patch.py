#!/usr/bin/env python3
"""Functional patch of a routed netlist"""

# Both netlists are simulated with the same random values on every register, port and macro
# output. A register, clock gate enable or macro input of the new netlist whose function
# differs from its twin's in the released netlist is a changed sink. The new logic is copied
# from the new netlist's fan-in cone of that sink, and the copy stops at every net of the
# released netlist that computes the same function, so that no logic that still serves is
# built twice. Where the released net's driver has the same kind of gate and only one input
# differs, the patch goes further back through that input, so that the loads already on the
# released net keep it. The patched netlist is simulated again, and every sink must then
# match the new netlist. Gates left without loads are removed.

import argparse
import gzip
import json
import random
import re
import sys
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1


# Liberty functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in cells:
                continue
            end = text.find("\n  cell (", match.end())
            body = text[match.end(): end if end > 0 else len(text)]
            cell = {"inputs": [], "outputs": {}, "state": None, "next": None, "latch": False, "gate": False}
            for pin in re.finditer(r"\n\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                block = body[pin.end(): pin.end() + 4000]
                close = block.find("\n    }")
                block = block[:close if close > 0 else len(block)]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", block)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", block)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].append(pin.group(2))
                elif direction.group(1) == "output":
                    cell["outputs"][pin.group(2)] = function.group(1) if function else None
            flop = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", body, re.S)
            if flop:
                cell["state"] = (flop.group(1), flop.group(2))
                cell["next"] = re.search(r"next_state\s*:\s*\"([^\"]*)\"", flop.group(3)).group(1)
            if re.search(r"\blatch\s*\(", body):
                cell["latch"] = True
            if "clock_gating_integrated_cell" in body:
                cell["gate"] = True
            cells[name] = cell
    return cells


FUNCTIONS = {}


def compile_function(text):
    """Python expression of a Liberty function over bit vectors"""
    if text not in FUNCTIONS:
        FUNCTIONS[text] = compile_expression(text)
    return FUNCTIONS[text]


def compile_expression(text):
    text = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\)\s*\(", ") & (", text)
    text = re.sub(r"\b1\b", "M", text)
    text = re.sub(r"\b0\b", "0", text)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)) - {"M"})
    expression = text.strip()
    return names, compile(expression, "<liberty>", "eval")


# Structural Verilog
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bhdo][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        if match.group(1) is not None:
            yield ("name", match.group(1))
        elif match.group(2) is not None:
            yield ("name", match.group(2))
        elif match.group(3) is not None:
            yield ("const", match.group(3))
        elif match.group(4) is not None:
            yield ("number", match.group(4))
        else:
            yield ("punct", match.group(5))


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.instances = {}
        self.assigns = []
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            stream = list(tokens(handle.read()))
        position = 0

        def peek():
            return stream[position] if position < len(stream) else (None, None)

        def take():
            nonlocal position
            position += 1
            return stream[position - 1]

        def expression():
            kind, value = take()
            if kind == "punct" and value == "{":
                parts = []
                while True:
                    parts.extend(expression())
                    kind, value = take()
                    if value == "}":
                        return parts
            if kind == "const":
                width, digits = value.split("'")
                bits = int(digits[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[digits[0]])
                return [f"const{(bits >> index) & 1}" for index in reversed(range(int(width)))]
            name = value
            if peek() == ("punct", "["):
                take()
                index = take()[1]
                if peek() == ("punct", ":"):
                    take()
                    low = take()[1]
                    take()
                    return [f"{name}[{i}]" for i in range(int(index), int(low) - 1, -1)]
                take()
                return [f"{name}[{index}]"]
            if name in self.buses:
                msb, lsb = self.buses[name]
                step = -1 if msb >= lsb else 1
                return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
            return [name]

        self.buses = {}
        while position < len(stream):
            kind, value = take()
            if value in ("input", "output", "wire", "inout"):
                bus = None
                if peek() == ("punct", "["):
                    take()
                    msb = int(take()[1])
                    take()
                    lsb = int(take()[1])
                    take()
                    bus = (msb, lsb)
                while True:
                    name = take()[1]
                    if bus:
                        self.buses[name] = bus
                    if value != "wire":
                        if bus:
                            step = -1 if bus[0] >= bus[1] else 1
                            for i in range(bus[0], bus[1] + step, step):
                                self.ports[f"{name}[{i}]"] = value
                        else:
                            self.ports[name] = value
                    if take()[1] == ";":
                        break
            elif value == "assign":
                left = expression()
                take()
                right = expression()
                take()
                self.assigns.extend(zip(left, right))
            elif value in ("module", "endmodule"):
                if value == "module":
                    while take()[1] != ";":
                        pass
            elif kind == "name":
                master = value
                name = take()[1]
                take()
                pins = {}
                while True:
                    kind, value = take()
                    if value == ")":
                        break
                    if value == ",":
                        continue
                    pin = take()[1]
                    take()
                    if peek() == ("punct", ")"):
                        nets = []
                    else:
                        nets = expression()
                    take()
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    else:
                        for index, net in enumerate(reversed(nets)):
                            pins[f"{pin}[{index}]"] = net
                take()
                self.instances[name] = (master, pins)


# Simulation
class Model:
    def __init__(self, netlist, cells, held, seed_values):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.values = {}
        self.sinks = {}
        self.held = held
        self.seed_values = seed_values
        self.alias = {}
        for left, right in netlist.assigns:
            self.alias[left] = right
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                net = self.resolve(net)
                base = pin.split("[")[0]
                if cell and (pin in cell["outputs"] or base in cell["outputs"]):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.compiled = {}

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def free(self, key):
        if key not in self.seed_values:
            self.seed_values[key] = pattern(key)
        return self.seed_values[key]

    def value(self, net):
        net = self.resolve(net)
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            result, missing = self.evaluate(current)
            if missing:
                stack.extend(missing)
                if len(stack) > 200000:
                    raise RuntimeError(f"loop through {current}")
                continue
            self.values[current] = result
            stack.pop()
        return self.values[net]

    def evaluate(self, net):
        if net == "const0":
            return 0, []
        if net == "const1":
            return MASK, []
        if net in self.held:
            return (MASK if self.held[net] else 0), []
        if net in self.netlist.ports and self.netlist.ports[net] == "input":
            return self.free("port:" + net), []
        if net not in self.driver:
            return 0, []
        name, pin = self.driver[net]
        master, pins = self.netlist.instances[name]
        cell = self.cells[master]
        if cell["state"] or cell["latch"] or cell["gate"] or cell["outputs"].get(pin.split("[")[0]) is None:
            if cell["state"]:
                state = self.free("reg:" + register_key(name))
                function = cell["outputs"][pin]
                return (state if function == cell["state"][0] else ~state & MASK), []
            return self.free(f"out:{name}/{pin}"), []
        return self.gate(master, pins, cell["outputs"][pin])

    def gate(self, master, pins, function):
        key = (master, function)
        if key not in self.compiled:
            self.compiled[key] = compile_function(function)
        names, code = self.compiled[key]
        missing = []
        scope = {"M": MASK}
        for input_name in names:
            net = self.resolve(pins.get(input_name, "const0"))
            if net in self.values:
                scope[input_name] = self.values[net]
            else:
                missing.append(net)
        if missing:
            return None, missing
        return eval(code, scope) & MASK, []

    def next_state(self, name):
        master, pins = self.netlist.instances[name]
        cell = self.cells[master]
        names, code = compile_function(cell["next"])
        scope = {"M": MASK}
        for input_name in names:
            net = pins.get(input_name, "const0")
            net = self.resolve(net)
            scope[input_name] = self.value(net) if net not in self.held else (MASK if self.held[net] else 0)
        for pin, value in self.held_pins.items():
            if pin in names:
                scope[pin] = value
        return eval(code, scope) & MASK

    held_pins = {"SE": 0}


def register_key(name):
    return name


RANDOM = random.Random(1)
PATTERN_CACHE = {}


def pattern(key):
    """Random values in four families: even, sparse ones, sparse zeros, and a denser mix"""
    generator = random.Random(f"{key}")
    quarter = WIDTH // 4
    even = generator.getrandbits(quarter)
    sparse = 0
    dense = 0
    holes = 0
    for bit in range(quarter):
        if generator.random() < 1 / 32:
            sparse |= 1 << bit
        if generator.random() < 1 / 32:
            holes |= 1 << bit
        if generator.random() < 1 / 8:
            dense |= 1 << bit
    full = (1 << quarter) - 1
    return even | (sparse << quarter) | ((full ^ holes) << (2 * quarter)) | (dense << (3 * quarter))


def sink_list(model, skip):
    """Sinks: every register's next state, clock gate enable, macro input and output port"""
    sinks = {}
    netlist = model.netlist
    for name, (master, pins) in netlist.instances.items():
        cell = model.cells[master]
        if cell["state"]:
            sinks[f"reg:{name}"] = ("next", name)
        elif cell["gate"]:
            sinks[f"gate:{name}"] = ("net", pins.get("ENA", "const0"))
        elif cell["latch"]:
            continue
        elif all(function is None for function in cell["outputs"].values()) and cell["outputs"]:
            for pin, net in pins.items():
                if pin.split("[")[0] not in cell["outputs"] and not any(re.fullmatch(pattern_text, f"{name}/{pin}") for pattern_text in skip):
                    if net == "" or pin.split("[")[0] in ("clk", "CLK", "clk_in"):
                        continue
                    sinks[f"in:{name}/{pin}"] = ("net", net)
    for port, direction in netlist.ports.items():
        if direction == "output" and not any(re.fullmatch(pattern_text, port) for pattern_text in skip):
            sinks[f"port:{port}"] = ("net", port)
    return sinks


def sink_value(model, sink):
    kind, target = sink
    if kind == "next":
        return model.next_state(target)
    return model.value(target)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="released netlist")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="NET=VALUE held in both")
    parser.add_argument("--skip", action="append", default=[], help="sink pattern left out (scan wiring)")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        cells = read_liberty(args.liberty)
        old = Netlist(args.old)
        new = Netlist(args.new)
    except (OSError, StopIteration, ValueError, IndexError) as error:
        print(f"eco patch: cannot run: {error}")
        return 2
    # Drop physical cells, such as taps, which connect no signal
    for netlist in (old, new):
        for name in [n for n, (master, pins) in netlist.instances.items() if master not in cells and not pins]:
            del netlist.instances[name]
    unknown = sorted({master for netlist in (old, new) for master, _ in netlist.instances.values() if master not in cells})
    if unknown:
        print(f"eco patch: cannot run: no Liberty for {' '.join(unknown)}")
        return 2
    held = {}
    for item in args.hold:
        net, value = item.split("=")
        held[net] = int(value)
    print(f"eco patch: released netlist {len(old.instances)} instances, new netlist {len(new.instances)}")

    # Simulate both netlists on the same values
    seeds = {}
    old_model = Model(old, cells, held, seeds)
    new_model = Model(new, cells, held, seeds)
    old_sinks = sink_list(old_model, args.skip)
    new_sinks = sink_list(new_model, args.skip)
    changed = []
    added = []
    for key, sink in sorted(new_sinks.items()):
        if key not in old_sinks:
            if key.startswith("reg:"):
                added.append(sink[1])
                changed.append(key)
                continue
            print(f"eco patch: cannot run: sink {key} has no twin in the released netlist")
            return 2
        if sink_value(new_model, sink) != sink_value(old_model, old_sinks[key]):
            changed.append(key)
    missing = sorted(set(k for k in old_sinks if k.startswith("reg:")) - set(new_sinks))
    print(f"eco patch: {len(new_sinks)} sinks, {len(changed)} changed, {len(added)} new registers, {len(missing)} registers only in the released netlist")
    for key in changed:
        print(f"eco patch: changed {key}")
    if missing:
        print(f"eco patch: cannot run: registers without a twin in the new netlist: {' '.join(missing[:10])}")
        return 2

    # Index the released nets by function
    print("eco patch: simulating every released net")
    old_by_value = defaultdict(list)
    for net in list(old_model.driver) + [p for p, d in old.ports.items() if d == "input"]:
        old_by_value[old_model.value(net)].append(net)
    constant = {0, MASK}

    patch = Patch(args.prefix, old, new, old_model, new_model, cells, old_by_value, constant)
    for key in changed:
        kind, target = new_sinks[key]
        if kind == "next" and target not in added:
            patch.sink_targets[(target, "D")] = new_model.resolve(new.instances[target][1]["D"])

    # Decide where each changed sink is rectified
    for key in changed:
        sink = new_sinks[key]
        if key.startswith("reg:") and sink[1] in added:
            patch.new_register(sink[1])
            continue
        kind, target = sink
        if kind == "next":
            master, pins = new.instances[target]
            old_master, old_pins = old.instances[target]
            new_net = new_model.resolve(pins["D"])
            old_net = old_model.resolve(old_pins["D"])
            if sink_value(new_model, sink) != sink_value(old_model, old_sinks[key]) and \
               new_model.value(new_net) == old_model.value(old_net):
                print(f"eco patch: cannot run: {target} differs beyond its D pin")
                return 2
            patch.rectify(old_net, new_net, [(target, "D")])
        else:
            old_net = old_model.resolve(old_sinks[key][1])
            patch.rectify(old_net, new_model.resolve(target), None)
    patch.merge_points(new_sinks, old_sinks)
    patch.build()

    # Check the patched netlist against the new one
    status = patch.check(new_sinks, old_sinks)
    patch.write(args.tcl, args.report, changed, added)
    return status


class Patch:
    def __init__(self, prefix, old, new, old_model, new_model, cells, old_by_value, constant):
        self.prefix = prefix
        self.old = old
        self.new = new
        self.old_model = old_model
        self.new_model = new_model
        self.cells = cells
        self.old_by_value = old_by_value
        self.constant = constant
        self.points = {}
        self.copies = {}
        self.created = {}
        self.registers = []
        self.count = 0
        self.cuts = {}
        self.reconnect = []
        self.notes = []
        self.sink_targets = {}
        self.inverter = "INVx1_ASAP7_75t_R"

    def name(self, kind):
        self.count += 1
        return f"{self.prefix}{kind}_{self.count}"

    def new_register(self, name):
        self.registers.append(name)

    def same_gate(self, old_net, new_net):
        """The differing input when both drivers are the same kind of gate and only one input differs"""
        if old_net not in self.old_model.driver or new_net not in self.new_model.driver:
            return None
        old_name, old_pin = self.old_model.driver[old_net]
        new_name, new_pin = self.new_model.driver[new_net]
        old_master, old_pins = self.old.instances[old_name]
        new_master, new_pins = self.new.instances[new_name]
        old_cell = self.cells[old_master]
        new_cell = self.cells[new_master]
        if old_cell["state"] or new_cell["state"] or old_cell["gate"] or old_cell["latch"]:
            return None
        if old_cell["outputs"].get(old_pin) != new_cell["outputs"].get(new_pin) or len(old_cell["outputs"]) != 1:
            return None
        differing = []
        for pin in new_cell["inputs"]:
            a = self.old_model.resolve(old_pins.get(pin, "const0"))
            b = self.new_model.resolve(new_pins.get(pin, "const0"))
            if self.old_model.value(a) != self.new_model.value(b):
                differing.append((a, b))
        if len(differing) != 1:
            return None
        return differing[0]

    def functional_step(self, old_net, new_net):
        """An input of the released gate that, given a net of the new cone, gives the new function"""
        if old_net not in self.old_model.driver:
            return None
        name, pin = self.old_model.driver[old_net]
        master, pins = self.old.instances[name]
        cell = self.cells[master]
        if cell["state"] or cell["gate"] or cell["latch"] or len(cell["outputs"]) != 1 or cell["outputs"].get(pin) is None:
            return None
        names, code = compile_function(cell["outputs"][pin])
        values = {n: self.old_model.value(self.old_model.resolve(pins.get(n, "const0"))) for n in names}
        wanted = self.new_model.value(new_net)
        candidates = self.new_cone(new_net)
        nets = {n: self.old_model.resolve(pins.get(n, "const0")) for n in names}
        for old_input in sorted(set(nets.values()), key=lambda net: min(n for n in names if nets[n] == net)):
            if old_input.startswith("const"):
                continue
            tied = [n for n in names if nets[n] == old_input]
            for candidate in candidates:
                for inverted in (False, True):
                    value = self.new_model.value(candidate)
                    if inverted:
                        value = ~value & MASK
                    if value == values[tied[0]]:
                        continue
                    scope = dict(values)
                    for input_name in tied:
                        scope[input_name] = value
                    scope["M"] = MASK
                    if eval(code, scope) & MASK == wanted:
                        return (old_input, self.inverted(candidate) if inverted else candidate)
        return None

    def inverted(self, net):
        """A net of the new netlist with the inverse of another, driven by an added inverter"""
        name = f"{self.prefix}inverse_{net}"
        if name not in self.new.instances:
            self.new.instances[name] = (self.inverter, {"A": net, "Y": name})
            self.new_model.driver[name] = (name, "Y")
            self.new_model.loads[net].append((name, "A"))
        return name

    def new_cone(self, net, depth_limit=6, size_limit=300):
        """Nets of the new netlist behind a net, nearest first"""
        order = []
        seen = {net}
        frontier = [net]
        for _ in range(depth_limit):
            following = []
            for current in frontier:
                if current not in self.new_model.driver:
                    continue
                name, pin = self.new_model.driver[current]
                master, pins = self.new.instances[name]
                cell = self.cells[master]
                if cell["state"] or cell["gate"] or cell["latch"] or cell["outputs"].get(pin) is None:
                    continue
                for input_name in cell["inputs"]:
                    if input_name in pins:
                        upstream = self.new_model.resolve(pins[input_name])
                        if upstream not in seen and not upstream.startswith("const"):
                            seen.add(upstream)
                            order.append(upstream)
                            following.append(upstream)
            frontier = following
            if len(order) > size_limit:
                break
        return order[:size_limit]

    def rectify(self, old_net, new_net, pins):
        """Make old_net compute new_net's function, going back while one input alone differs"""
        while True:
            # Buffers of the released netlist are passed through
            if old_net in self.old_model.driver:
                name, pin = self.old_model.driver[old_net]
                master, old_pins = self.old.instances[name]
                function = self.cells[master]["outputs"].get(pin)
                if function == "A" and len(self.cells[master]["inputs"]) == 1 and len(self.old_model.loads[old_net]) >= 1:
                    upstream = self.old_model.resolve(old_pins["A"])
                    if self.only_feeds(upstream, old_net):
                        old_net = upstream
                        continue
            step = self.same_gate(old_net, new_net) or self.functional_step(old_net, new_net)
            if step is None or not self.only_feeds_changed(step[0], old_net, step[1]):
                break
            old_net, new_net = step
        if old_net in self.points and self.points[old_net] != new_net:
            self.notes.append(f"{old_net} is rectified twice")
        self.points[old_net] = new_net

    def only_feeds(self, upstream, downstream):
        return [load for load in self.old_model.loads[upstream]] and all(
            self.old.instances[name][1].get(self.output_pin(name)) == downstream for name, _ in self.old_model.loads[upstream])

    def output_pin(self, name):
        master, pins = self.old.instances[name]
        for pin in self.cells[master]["outputs"]:
            return pin
        return None

    def only_feeds_changed(self, upstream, downstream, new_upstream):
        """Going back is safe while every other load of the upstream net wants the same new function"""
        for name, pin in self.old_model.loads[upstream]:
            if self.old.instances[name][1].get(self.output_pin(name)) == downstream:
                continue
            target = self.sink_targets.get((name, pin))
            if target is None or self.new_model.resolve(target) != new_upstream:
                return False
        return True

    def merge_points(self, new_sinks, old_sinks):
        """Move rectification back to a net that several points share, where one new net serves them all"""
        sinks_by_pin = {}
        for key, sink in new_sinks.items():
            twin = old_sinks.get(key)
            if twin and twin[0] == "next":
                sinks_by_pin[(twin[1], "D")] = key
            elif twin:
                sinks_by_pin[("net", self.old_model.resolve(twin[1]))] = key
        while True:
            shared = defaultdict(set)
            for point in self.points:
                if point not in self.old_model.driver:
                    continue
                name, _ = self.old_model.driver[point]
                for pin, net in self.old.instances[name][1].items():
                    net = self.old_model.resolve(net)
                    if pin not in self.cells[self.old.instances[name][0]]["outputs"] and not net.startswith("const"):
                        shared[net].add(point)
            best = None
            for upstream, points in sorted(shared.items(), key=lambda item: (-len(item[1]), item[0])):
                if len(points) < 2 or (best and len(points) <= len(best[2])):
                    continue
                candidates = []
                for point in sorted(points):
                    for net in self.new_cone(self.points[point]):
                        if net not in candidates:
                            candidates.append(net)
                for candidate in candidates:
                    for inverted in (False, True):
                        value = self.new_model.value(candidate)
                        if inverted:
                            value = ~value & MASK
                        if self.substitution_holds(upstream, value, new_sinks, old_sinks, sinks_by_pin):
                            best = (upstream, (candidate, inverted), points)
                            break
                    if best and best[0] == upstream:
                        break
            if best is None:
                return
            upstream, (candidate, inverted), points = best
            covered = self.points_behind(upstream)
            for point in covered:
                del self.points[point]
            self.points[upstream] = self.inverted(candidate) if inverted else candidate
            print(f"eco patch: {len(covered)} points merged at {upstream}")

    def forward(self, net):
        """Nets and sinks after a net, through logic only"""
        nets = []
        sinks = []
        seen = {net}
        stack = [net]
        while stack:
            current = stack.pop()
            nets.append(current)
            for name, pin in self.old_model.loads[current]:
                master, pins = self.old.instances[name]
                cell = self.cells[master]
                if cell["state"] or cell["gate"] or cell["latch"] or any(f is None for f in cell["outputs"].values()):
                    sinks.append((name, pin))
                    continue
                for output in cell["outputs"]:
                    if output in pins:
                        target = self.old_model.resolve(pins[output])
                        if target not in seen:
                            seen.add(target)
                            stack.append(target)
            if current in self.old.ports and self.old.ports[current] == "output":
                sinks.append(("net", current))
        return nets, sinks

    def points_behind(self, upstream):
        nets, _ = self.forward(upstream)
        return [net for net in nets if net in self.points and net != upstream] + ([upstream] if upstream in self.points else [])

    def substitution_holds(self, upstream, value, new_sinks, old_sinks, sinks_by_pin):
        """Whether every sink after the net takes its new function once the net carries the value"""
        nets, sinks = self.forward(upstream)
        values = {upstream: value}
        order = self.topological(nets, upstream)
        for net in order:
            name, pin = self.old_model.driver[net]
            master, pins = self.old.instances[name]
            names, code = compile_function(self.cells[master]["outputs"][pin])
            scope = {"M": MASK}
            for input_name in names:
                source = self.old_model.resolve(pins.get(input_name, "const0"))
                scope[input_name] = values[source] if source in values else self.old_model.value(source)
            values[net] = eval(code, scope) & MASK
        for name, pin in sinks:
            if name == "net":
                key = sinks_by_pin.get(("net", pin))
                old_value = values.get(pin)
            else:
                master, pins = self.old.instances[name]
                cell = self.cells[master]
                if cell["state"]:
                    if pin != "D":
                        continue
                    key = sinks_by_pin.get((name, "D"))
                    code_names, code = compile_function(cell["next"])
                    scope = {"M": MASK}
                    for input_name in code_names:
                        source = self.old_model.resolve(pins.get(input_name, "const0"))
                        scope[input_name] = values[source] if source in values else self.old_model.value(source)
                    scope["SE"] = 0
                    old_value = eval(code, scope) & MASK
                else:
                    source = self.old_model.resolve(pins[pin])
                    key = sinks_by_pin.get(("net", source))
                    old_value = values.get(source)
            if key is None:
                return False
            if old_value != sink_value(self.new_model, new_sinks[key]):
                return False
        return True

    def topological(self, nets, start):
        inside = set(nets)
        order = []
        state = {}
        for root in nets:
            if root == start or root in state:
                continue
            stack = [(root, False)]
            while stack:
                net, done = stack.pop()
                if done:
                    order.append(net)
                    continue
                if net in state:
                    continue
                state[net] = 1
                stack.append((net, True))
                name, pin = self.old_model.driver[net]
                for input_pin, source in self.old.instances[name][1].items():
                    source = self.old_model.resolve(source)
                    if source in inside and source != start and source not in state and input_pin != pin:
                        stack.append((source, False))
        return order

    def build(self):
        # Nets downstream of a rectification point change, so they cannot be cut points
        self.changing = set()
        frontier = list(self.points)
        while frontier:
            net = frontier.pop()
            if net in self.changing:
                continue
            self.changing.add(net)
            for name, pin in self.old_model.loads[net]:
                master, pins = self.old.instances[name]
                cell = self.cells[master]
                if cell["state"] or cell["latch"] or cell["gate"] or all(f is None for f in cell["outputs"].values()):
                    continue
                for output in cell["outputs"]:
                    if output in pins:
                        frontier.append(self.old_model.resolve(pins[output]))
        for name in self.registers:
            self.copy_register(name)
        for old_net, new_net in sorted(self.points.items()):
            self.drive(old_net, new_net)
        for name in self.registers:
            master, pins = self.new.instances[name]
            self.created[name]["inputs"]["D"] = self.copy(pins["D"])

    def match(self, new_net):
        """A released net that already computes the new net's function"""
        value = self.new_model.value(new_net)
        if value in self.constant:
            return None
        candidates = [net for net in self.old_by_value.get(value, []) if net not in self.changing and not net.startswith("scan_")]
        if not candidates:
            return None
        support = self.support(self.new_model, new_net)
        for net in sorted(candidates, key=lambda n: (self.depth(n), n)):
            if support is not None and self.support(self.old_model, net) == support:
                return net
        return None

    def depth(self, net):
        """Buffers between a net and its logic, so that the net nearest the gate is preferred"""
        depth = 0
        while net in self.old_model.driver and depth < 16:
            name, pin = self.old_model.driver[net]
            master, pins = self.old.instances[name]
            if self.cells[master]["outputs"].get(pin) != "A":
                break
            net = self.old_model.resolve(pins["A"])
            depth += 1
        return depth

    def support(self, model, net, limit=4000):
        """Registers, ports and macro outputs behind a net"""
        seen = set()
        result = set()
        stack = [model.resolve(net)]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if len(seen) > limit:
                return None
            if net in model.held or net.startswith("const"):
                continue
            if net not in model.driver:
                result.add("port:" + net)
                continue
            name, pin = model.driver[net]
            master, pins = model.netlist.instances[name]
            cell = self.cells[master]
            if cell["state"]:
                result.add("reg:" + name)
                continue
            if cell["latch"] or cell["gate"] or cell["outputs"].get(pin.split("[")[0]) is None:
                result.add(f"out:{name}/{pin}")
                continue
            names, _ = compile_function(cell["outputs"][pin])
            for input_name in names:
                stack.append(model.resolve(pins.get(input_name, "const0")))
        return frozenset(result)

    def copy_register(self, name):
        master, pins = self.new.instances[name]
        outputs = {}
        for pin, net in pins.items():
            if pin in self.cells[master]["outputs"]:
                outputs[pin] = self.name("net")
                self.copies[self.new_model.resolve(net)] = outputs[pin]
        self.created[name] = {"master": master, "pins": dict(outputs), "register": True, "inputs": {}}

    def copy(self, new_net):
        """A released or new net with the new net's function"""
        new_net = self.new_model.resolve(new_net)
        if new_net in self.copies:
            return self.copies[new_net]
        if new_net.startswith("const"):
            return new_net
        if new_net in self.new.ports and self.new.ports[new_net] == "input":
            return new_net
        name, pin = self.new_model.driver[new_net]
        master, pins = self.new.instances[name]
        cell = self.cells[master]
        if cell["state"]:
            if name in self.old.instances:
                old_net = self.old_model.resolve(self.old.instances[name][1][pin])
                self.copies[new_net] = old_net
                return old_net
            raise RuntimeError(f"register {name} is neither released nor new")
        matched = self.match(new_net)
        if matched is not None:
            self.cuts[new_net] = matched
            self.copies[new_net] = matched
            return matched
        if cell["gate"] or cell["latch"] or cell["outputs"].get(pin) is None:
            raise RuntimeError(f"{name}/{pin} has no twin in the released netlist")
        instance = self.name("cell")
        output = self.name("net")
        self.copies[new_net] = output
        entry = {"master": master, "pins": {pin: output}, "register": False, "inputs": {}, "from": name}
        self.created[instance] = entry
        names, _ = compile_function(cell["outputs"][pin])
        for input_name in cell["inputs"]:
            if input_name in pins:
                entry["inputs"][input_name] = self.copy(pins[input_name])
        return output

    def drive(self, old_net, new_net):
        """Put the new function on a released net"""
        source = self.copy(new_net)
        if source in self.old_model.driver or source in self.old.ports or source.startswith("const") or source in self.points:
            # The function already exists: move the released net's loads to it
            for name, pin in self.old_model.loads[old_net]:
                self.reconnect.append((name, pin, source))
            return
        # A new gate drives the released net in place of its old driver
        for instance, entry in self.created.items():
            for pin, net in entry["pins"].items():
                if net == source and not entry["register"]:
                    entry["pins"][pin] = old_net
                    self.rename(source, old_net)
                    return
        for name, pin in self.old_model.loads[old_net]:
            self.reconnect.append((name, pin, source))

    def rename(self, source, target):
        for entry in self.created.values():
            for pin, net in entry["inputs"].items():
                if net == source:
                    entry["inputs"][pin] = target
        for key, net in list(self.copies.items()):
            if net == source:
                self.copies[key] = target
        self.detached = getattr(self, "detached", set())
        self.detached.add(target)

    def patched_instances(self):
        """The released netlist with the patch applied, for the check and the sweep"""
        instances = {name: (master, dict(pins)) for name, (master, pins) in self.old.instances.items()}
        detached = getattr(self, "detached", set())
        for name, (master, pins) in instances.items():
            for pin, net in list(pins.items()):
                if self.old_model.resolve(net) in detached and pin in self.cells[master]["outputs"]:
                    pins[pin] = f"{self.prefix}dead_{name}_{pin}"
        for name, pin, source in self.reconnect:
            instances[name][1][pin] = source
        for name, entry in self.created.items():
            if entry["register"]:
                connected = dict(entry["pins"])
                connected["D"] = entry["inputs"]["D"]
                instances[name] = (entry["master"], connected)
            else:
                connected = dict(entry["inputs"])
                connected.update(entry["pins"])
                instances[name] = (entry["master"], connected)
        return instances

    def check(self, new_sinks, old_sinks):
        instances = self.patched_instances()
        self.removed = sweep(instances, self.cells, self.old.ports, set(self.created))
        for name in self.removed:
            del instances[name]
        patched = Netlist.__new__(Netlist)
        patched.ports = self.old.ports
        patched.instances = instances
        patched.assigns = self.old.assigns
        patched.buses = self.old.buses
        model = Model(patched, self.cells, self.old_model.held, self.old_model.seed_values)
        failures = []
        for key, sink in sorted(new_sinks.items()):
            twin = old_sinks.get(key, sink)
            if sink_value(self.new_model, sink) != sink_value(model, twin):
                failures.append(key)
        self.failures = failures
        for key in failures[:20]:
            print(f"eco patch: patched sink {key} still differs")
        print(f"eco patch: {len(self.created)} cells added, {len(self.removed)} removed, "
              f"{len(self.reconnect)} pins moved, {len(self.cuts)} cut points, {len(failures)} sinks differ")
        for note in self.notes:
            print(f"eco patch: note: {note}")
        return 1 if failures or self.notes else 0

    def write(self, tcl_path, report_path, changed, added):
        detached = sorted(getattr(self, "detached", set()))
        with open(tcl_path, "w") as out:
            out.write("# Generated by scripts/eco_patch.py from the released and the new netlist\n")
            out.write(f"set eco_new_registers {{{' '.join(tcl_word(n) for n in self.registers)}}}\n")
            out.write("set eco_cells {\n")
            for name, entry in self.created.items():
                pins = dict(entry["inputs"])
                pins.update(entry["pins"])
                pairs = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items()))
                out.write(f"  {{{tcl_word(name)} {entry['master']} {{{pairs}}}}}\n")
            out.write("}\n")
            out.write("set eco_detached {\n")
            for net in detached:
                out.write(f"  {tcl_word(net)}\n")
            out.write("}\n")
            out.write("set eco_moved_pins {\n")
            for name, pin, source in self.reconnect:
                out.write(f"  {{{tcl_word(name)} {pin} {tcl_word(source)}}}\n")
            out.write("}\n")
            out.write("set eco_removed {\n")
            for name in sorted(self.removed):
                out.write(f"  {tcl_word(name)}\n")
            out.write("}\n")
        report = {
            "changed_sinks": changed,
            "new_registers": added,
            "cells_added": sorted(self.created),
            "cells_removed": sorted(self.removed),
            "cut_points": {new: old for new, old in sorted(self.cuts.items())},
            "rectified_nets": {old: new for old, new in sorted(self.points.items())},
            "pins_moved": [list(item) for item in self.reconnect],
            "sinks_differing": self.failures,
        }
        with open(report_path, "w") as out:
            json.dump(report, out, indent=1)
        print(f"eco patch: wrote {tcl_path} and {report_path}")


def tcl_word(text):
    return "{" + text + "}"


def sweep(instances, cells, ports, keep):
    """Gates whose outputs drive nothing, repeated until none is left"""
    loads = defaultdict(int)
    for name, (master, pins) in instances.items():
        cell = cells[master]
        for pin, net in pins.items():
            if pin.split("[")[0] not in cell["outputs"]:
                loads[net] += 1
    removed = set()
    changed = True
    while changed:
        changed = False
        for name, (master, pins) in instances.items():
            if name in removed or name in keep:
                continue
            cell = cells[master]
            if cell["state"] or cell["latch"] or cell["gate"] or not cell["outputs"]:
                continue
            if any(function is None for function in cell["outputs"].values()):
                continue
            outputs = [net for pin, net in pins.items() if pin in cell["outputs"]]
            if not outputs or any(loads[net] > 0 or net in ports for net in outputs):
                continue
            removed.add(name)
            changed = True
            for pin, net in pins.items():
                if pin not in cell["outputs"]:
                    loads[net] -= 1
    return removed


if __name__ == "__main__":
    sys.exit(main())
