#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_cones.py    Changed registers and their cones between two netlists
# ----------------------------------------------------------------------------
import argparse
import hashlib
import json
import re
import sys
from collections import defaultdict, deque

sys.setrecursionlimit(100000)

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\((.*?)\s*\)\s*,?\s*$")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")


def fail(message):
    print(f"eco_cones: FAIL {message}")
    sys.exit(1)


# ============================================================================
# Liberty pin directions
# ============================================================================
def read_liberty(paths):
    outputs = defaultdict(set)
    sequential = set()
    functions = {}
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            if re.match(r"\s*bus\s*\(", line):
                pin = None
            if re.match(r"\s*(ff|latch|clock_gating_integrated_cell|statetable)\b", line):
                sequential.add(cell)
            found = re.match(r"\s*direction\s*:\s*\"?output", line)
            if found and cell and pin:
                outputs[cell].add(pin)
            found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if found and cell and pin:
                functions[(cell, pin)] = found.group(1)
    return outputs, sequential, functions


# ============================================================================
# Liberty functions as bitwise expressions
# ============================================================================
def compile_function(text):
    tokens = re.findall(r"\w+|[!*+^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def either():
        value = exclusive()
        while peek() == "+":
            take()
            value = f"({value} | {exclusive()})"
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            value = f"({value} ^ {both()})"
        return value

    def both():
        value = single()
        while peek() == "*":
            take()
            value = f"({value} & {single()})"
        return value

    def single():
        token = take()
        if token == "!":
            return f"(MASK ^ {single()})"
        if token == "(":
            value = either()
            if take() != ")":
                fail(f"unbalanced Liberty function {text}")
            return value
        if token == "0":
            return "0"
        if token == "1":
            return "MASK"
        return f"pins[{token!r}]"

    expression = either()
    if position[0] != len(tokens):
        fail(f"unparsed Liberty function {text}")
    return eval(f"lambda pins, MASK: {expression}")


# ============================================================================
# Netlist
# ============================================================================
class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.ports = {}
        instance = None
        for line in open(path):
            if instance is None:
                found = PORT.match(line)
                if found:
                    direction, high, low, name = found.groups()
                    if high is None:
                        self.ports[name] = direction
                    else:
                        for bit in range(int(low), int(high) + 1):
                            self.ports[f"{name}[{bit}]"] = direction
                    continue
                found = CELL.match(line)
                if found and found.group(1) not in ("module", "wire", "input", "output", "assign"):
                    instance = [found.group(1), unescape(found.group(2)), {}]
                continue
            found = PIN.match(line)
            if found:
                net = found.group(2).strip()
                if net.startswith("{"):
                    bits = [unescape(bit) for bit in re.split(r"\s*,\s*", net.strip("{} "))]
                    for index, bit in enumerate(bits):
                        instance[2][f"{found.group(1)}[{len(bits) - 1 - index}]"] = bit
                elif net:
                    instance[2][found.group(1)] = unescape(net)
            elif line.strip().startswith(");"):
                self.cells[instance[1]] = (instance[0], instance[2])
                instance = None
        if not self.cells:
            fail(f"no cells read from {path}")


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def register_key(name):
    return name.split("$")[0]


class Graph:
    def __init__(self, netlist, outputs, sequential):
        self.netlist = netlist
        self.driver = {}
        self.loads = defaultdict(list)
        self.registers = {}
        for name, (kind, pins) in netlist.cells.items():
            if kind.startswith("RM_") and kind not in outputs:
                outputs[kind] = {pin for pin in pins if "DOUT" in pin}
                sequential.add(kind)
            if kind not in outputs:
                fail(f"cell {kind} of {name} has no Liberty view")
            for pin, net in pins.items():
                if pin in outputs[kind]:
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            if kind in sequential and "D" in pins:
                self.registers[register_key(name)] = name
        self.outputs = outputs
        self.sequential = sequential
        self.memo = {}

    def is_leaf(self, name):
        kind = self.netlist.cells[name][0]
        return kind in self.sequential or len(self.outputs[kind]) > 2 or kind.startswith("RM_")

    # A net's structure: the cell types and pins back to registers, macros
    # and ports, whose names anchor it; gate and net names are left out.
    def signature(self, net):
        if net in self.memo:
            return self.memo[net]
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            value = "const:" + net
        elif net not in self.driver:
            value = "port:" + net
        else:
            name, pin = self.driver[net]
            kind, pins = self.netlist.cells[name]
            if self.is_leaf(name):
                value = f"leaf:{register_key(name)}:{pin}"
            else:
                self.memo[net] = None
                parts = [kind, pin]
                for input_pin in sorted(pins):
                    if input_pin in self.outputs[kind]:
                        continue
                    parts.append(f"{input_pin}={self.signature(pins[input_pin])}")
                value = hashlib.sha1("|".join(parts).encode()).hexdigest()
        self.memo[net] = value
        return value

    # Bit-parallel simulation of every combinational cell from values on the
    # leaves, which are drawn from their names so that both netlists agree
    def simulate(self, compiled, width, seed):
        mask = (1 << width) - 1
        value = {}

        def draw(text):
            digest = hashlib.sha256(f"{seed}:{text}".encode()).digest()
            while len(digest) * 8 < width:
                digest += hashlib.sha256(digest).digest()
            return int.from_bytes(digest, "little") & mask

        def evaluate(net):
            stack = [net]
            while stack:
                top = stack[-1]
                if top in value:
                    stack.pop()
                    continue
                if top in ("1'b0", "1'h0"):
                    value[top] = 0
                elif top in ("1'b1", "1'h1"):
                    value[top] = mask
                elif top not in self.driver:
                    value[top] = draw("port:" + top)
                else:
                    name, pin = self.driver[top]
                    kind, pins = self.netlist.cells[name]
                    if self.is_leaf(name):
                        value[top] = draw(f"leaf:{register_key(name)}:{pin}")
                    else:
                        missing = [pins[p] for p in pins if p not in self.outputs[kind] and pins[p] not in value]
                        if missing:
                            stack.extend(missing)
                            continue
                        if (kind, pin) not in compiled:
                            fail(f"no Liberty function for {kind}/{pin}")
                        inputs = {p: value[pins[p]] for p in pins if p not in self.outputs[kind]}
                        value[top] = compiled[(kind, pin)](inputs, mask) & mask
                stack.pop()
            return value[net]

        return evaluate

    def cone(self, name, pins=("D",)):
        found = []
        seen = set()
        queue = deque(self.netlist.cells[name][1][pin] for pin in pins if pin in self.netlist.cells[name][1])
        while queue:
            net = queue.popleft()
            if net in seen or net not in self.driver:
                continue
            seen.add(net)
            driver = self.driver[net][0]
            if self.is_leaf(driver):
                continue
            found.append(driver)
            kind, driver_pins = self.netlist.cells[driver]
            for pin, input_net in driver_pins.items():
                if pin not in self.outputs[kind]:
                    queue.append(input_net)
        return found


# ============================================================================
# Comparison
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="released synthesized netlist")
    parser.add_argument("--new", required=True, help="resynthesized netlist of revision B")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--out", required=True, help="Tcl file of the patch")
    parser.add_argument("--report", required=True)
    parser.add_argument("--differing", required=True, help="report of the equivalence check of the two netlists")
    parser.add_argument("--hybrid", required=True, help="released synthesis with the cones grafted in, to be proved")
    parser.add_argument("--width", type=int, default=1024, help="random draws for each register input")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    outputs, sequential, functions = read_liberty(args.lib)
    compiled = {key: compile_function(text) for key, text in functions.items()}
    old = Graph(Netlist(args.old), outputs, sequential)
    new = Graph(Netlist(args.new), outputs, sequential)

    added = sorted(key for key in new.registers if key not in old.registers)
    removed = sorted(key for key in old.registers if key not in new.registers)
    # Changed register inputs: the compare points that the equivalence check
    # of the two netlists refuted, and every input whose new cone reads a
    # new register. The check stops at its first refutation, so its list can
    # be short; the hybrid netlist written below is proved equal to the
    # resynthesized one, which fails if any changed input is missing.
    refuted = json.load(open(args.differing))
    if refuted.get("verdict") != "NOT-EQUIVALENT":
        fail(f"{args.differing}: verdict {refuted.get('verdict')}, a refuted difference was expected")
    changed = set()
    found = {"refuted": 0, "reads a new register": 0}
    for point in refuted["diagnosis"]["failing"]:
        name, kind = point["candidate"].rsplit(":", 1)
        if kind != "data":
            fail(f"{args.differing}: difference at {point['candidate']} is not a register's data")
        key = register_key(name)
        if key not in new.registers or key not in old.registers:
            fail(f"{args.differing}: {key} is not a register of both netlists")
        changed.add((key, "D"))
        found["refuted"] += 1
    new_outputs = {new.netlist.cells[new.registers[key]][1].get("Q") for key in added}
    for key in sorted(new.registers):
        if key in added or key not in old.registers:
            continue
        for cell in new.cone(new.registers[key]):
            if any(net in new_outputs for net in new.netlist.cells[cell][1].values()):
                if (key, "D") not in changed:
                    found["reads a new register"] += 1
                changed.add((key, "D"))
                break
    changed = sorted(changed)

    evaluate_new = new.simulate(compiled, args.width, args.seed)
    evaluate_old = old.simulate(compiled, args.width, args.seed)
    restructured_registers = []
    disagreeing = []
    for key in sorted(new.registers):
        if key not in old.registers or (key, "D") in changed:
            continue
        new_kind, new_pins = new.netlist.cells[new.registers[key]]
        old_kind, old_pins = old.netlist.cells[old.registers[key]]
        for pin in sorted(set(new_pins) | set(old_pins)):
            if pin in outputs[new_kind]:
                continue
            if pin not in new_pins or pin not in old_pins:
                fail(f"register {key} lost or gained pin {pin}")
            if pin == "CLK":
                if clock_source(new, new_pins[pin]) != clock_source(old, old_pins[pin]):
                    fail(f"register {key} changed clock")
                continue
            if new.signature(new_pins[pin]) != old.signature(old_pins[pin]):
                restructured_registers.append((key, pin))
                if evaluate_new(new_pins[pin]) != evaluate_old(old_pins[pin]):
                    disagreeing.append((key, pin))
    if disagreeing:
        fail(f"{len(disagreeing)} register inputs differ in simulation but were not refuted: {disagreeing[:5]}")

    # Each new register takes its clock and reset from an existing register
    # of the same gated clock and reset
    references = {}
    for key in added:
        pins = new.netlist.cells[new.registers[key]][1]
        for other in sorted(new.registers):
            if other in added or other not in old.registers:
                continue
            other_pins = new.netlist.cells[new.registers[other]][1]
            if other_pins.get("CLK") == pins.get("CLK") and other_pins.get("RESET_B") == pins.get("RESET_B"):
                references[key] = other
                break
        else:
            fail(f"no existing register shares the clock and reset of {key}")
    if removed:
        fail(f"registers removed by the change: {' '.join(removed)}")

    # Cones of the new and changed registers in the new netlist, and what
    # they replace in the old one
    new_cone = set()
    old_cone = set()
    for key in added:
        new_cone.update(new.cone(new.registers[key], ("D",)))
    for key, pin in changed:
        new_cone.update(new.cone(new.registers[key], (pin,)))
        old_cone.update(old.cone(old.registers[key], (pin,)))

    # Cells outside those cones whose output has no equal in the old netlist
    old_signatures = set()
    for net in old.driver:
        old_signatures.add(old.signature(net))
    restructured = 0
    outside = 0
    for name, (kind, pins) in new.netlist.cells.items():
        if name in new_cone or new.is_leaf(name) or kind.startswith("sg13g2_tie"):
            continue
        outside += 1
        net = next(pins[pin] for pin in pins if pin in outputs[kind])
        if new.signature(net) not in old_signatures:
            restructured += 1

    # Patch: each new cell with its pins, each boundary net by its source
    cells = []
    for name in sorted(new_cone):
        kind, pins = new.netlist.cells[name]
        connections = {}
        for pin, net in sorted(pins.items()):
            if pin in outputs[kind]:
                connections[pin] = {"net": net}
            elif net in new.driver and new.driver[net][0] in new_cone:
                connections[pin] = {"net": net}
            else:
                connections[pin] = source(new, net)
        cells.append({"name": name, "master": kind, "pins": connections})
    registers = []
    for key in added:
        kind, pins = new.netlist.cells[new.registers[key]]
        connections = {}
        for pin, net in sorted(pins.items()):
            if pin in ("CLK", "RESET_B"):
                connections[pin] = {"register": references[key], "pin": pin}
            elif pin in outputs[kind] or (net in new.driver and new.driver[net][0] in new_cone):
                connections[pin] = {"net": net}
            else:
                connections[pin] = source(new, net)
        registers.append({"name": new.registers[key], "key": key, "master": kind, "pins": connections})
    rewired = []
    for key, pin in changed:
        net = new.netlist.cells[new.registers[key]][1][pin]
        entry = {"register": key, "pin": pin}
        if net in new.driver and new.driver[net][0] in new_cone:
            entry["net"] = net
        else:
            entry.update(source(new, net))
        rewired.append(entry)
    write_hybrid(args.hybrid, args.old, old, new, new_cone, added, references, changed, outputs)

    patch = {"cells": cells, "registers": registers, "rewired": rewired}
    with open(args.out, "w") as out:
        out.write(f"# Generated by flow/eco_cones.py from {args.old} and {args.new}\n")
        out.write(f"set patch {{{to_tcl(patch)}}}\n")

    # Report
    with open(args.report, "w") as report:
        report.write(f"old netlist {args.old}: {len(old.netlist.cells)} cells, {len(old.registers)} registers\n")
        report.write(f"new netlist {args.new}: {len(new.netlist.cells)} cells, {len(new.registers)} registers\n")
        report.write(f"registers added          {len(added)}\n")
        report.write(f"register inputs changed  {len(changed)} ({found['refuted']} refuted by the equivalence check, "
                     f"{found['reads a new register']} more reading a new register)\n")
        report.write(f"register inputs restructured  {len(restructured_registers)}, "
                     f"function equal on {args.width} random draws each\n")
        units = defaultdict(int)
        for key, _ in restructured_registers:
            units[key.split(".")[0]] += 1
        for unit in sorted(units, key=lambda unit: -units[unit]):
            report.write(f"  restructured registers {unit:20s} {units[unit]}\n")
        report.write(f"cone cells to add        {len(new_cone)}\n")
        report.write(f"cone cells replaced      {len(old_cone)} (old synthesis)\n")
        report.write(f"cells outside the cones  {outside}, of which {restructured} "
                     f"have no structural equal in the released synthesis\n")
        for key in added:
            report.write(f"added    {key}\n")
        for key, pin in changed:
            report.write(f"changed  {key}/{pin}\n")
    print(open(args.report).read(), end="")


# ============================================================================
# Hybrid netlist
# ============================================================================
# The released synthesis with the new cones, the new registers and the
# changed inputs, as the ECO builds them in the layout. Dead gates of the
# old cones stay; the proof ignores them.
def verilog_name(name, ports):
    if name in ports or re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) or name.startswith("1'"):
        return name
    return f"\\{name} "


def write_hybrid(path, old_path, old, new, new_cone, added, references, changed, outputs):
    ports = set(old.netlist.ports)
    header = []
    for line in open(old_path):
        if line.lstrip().startswith(("wire", "assign")) or CELL.match(line):
            break
        header.append(line)

    def old_source(net):
        described = source(new, net)
        if "constant" in described:
            return f"1'b{described['constant']}"
        if "port" in described:
            return described["port"]
        if "register" in described:
            register = old.netlist.cells[old.registers[described["register"]]][1]
            return register[described["pin"]]
        name = described["instance"]
        if name not in old.netlist.cells:
            fail(f"hybrid: leaf instance {name} is not in the released netlist")
        return old.netlist.cells[name][1][described["pin"]]

    def mapped(net, inside):
        return ("eco1_" + net) if inside else old_source(net)

    new_driven = {net for cell in new_cone for pin, net in new.netlist.cells[cell][1].items()
                  if pin in outputs[new.netlist.cells[cell][0]]}
    new_driven |= {new.netlist.cells[new.registers[key]][1]["Q"] for key in added}

    instances = []
    for name, (kind, pins) in old.netlist.cells.items():
        pins = dict(pins)
        key = register_key(name)
        for register, pin in changed:
            if register == key:
                net = new.netlist.cells[new.registers[key]][1][pin]
                pins[pin] = mapped(net, net in new_driven)
        instances.append((name, kind, pins))
    for name in sorted(new_cone):
        kind, pins = new.netlist.cells[name]
        instances.append(("eco1_" + name, kind, {pin: mapped(net, net in new_driven) for pin, net in pins.items()}))
    for key in added:
        kind, pins = new.netlist.cells[new.registers[key]]
        reference = old.netlist.cells[old.registers[references[key]]][1]
        wired = {}
        for pin, net in pins.items():
            wired[pin] = reference[pin] if pin in ("CLK", "RESET_B") else mapped(net, net in new_driven)
        instances.append((new.registers[key], kind, wired))

    nets = set()
    for _, _, pins in instances:
        nets.update(net for net in pins.values() if net not in ports and not net.startswith("1'"))
    with open(path, "w") as out:
        out.writelines(header)
        for net in sorted(nets):
            out.write(f"  wire {verilog_name(net, ports)};\n")
        for name, kind, pins in instances:
            buses = defaultdict(dict)
            single = {}
            for pin, net in pins.items():
                found = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
                if found:
                    buses[found.group(1)][int(found.group(2))] = net
                else:
                    single[pin] = net
            connections = [f".{pin}({verilog_name(net, ports)})" for pin, net in single.items()]
            for pin, bits in buses.items():
                joined = " , ".join(verilog_name(bits[index], ports) for index in sorted(bits, reverse=True))
                connections.append(f".{pin}({{ {joined} }})")
            out.write(f"  {kind} {verilog_name(name, ports)} (\n    " + ",\n    ".join(connections) + "\n  );\n")
        out.write("endmodule\n")


# A Tcl dict or list, each element in braces
def to_tcl(value):
    if isinstance(value, dict):
        return " ".join(f"{{{key}}} {{{to_tcl(item)}}}" for key, item in value.items())
    if isinstance(value, list):
        return " ".join(f"{{{to_tcl(item)}}}" for item in value)
    text = str(value)
    if "{" in text or "}" in text or "\\" in text:
        fail(f"name {text} cannot stand in a Tcl list")
    return text


def clock_source(graph, net):
    while net in graph.driver:
        name, pin = graph.driver[net]
        kind, pins = graph.netlist.cells[name]
        if kind in graph.sequential or len(pins) != 2:
            return register_key(name)
        net = next(pins[p] for p in pins if p not in graph.outputs[kind])
    return "port:" + net


def source(graph, net):
    if net.startswith("1'"):
        return {"constant": int(net[-1])}
    if net not in graph.driver:
        return {"port": net}
    name, pin = graph.driver[net]
    kind = graph.netlist.cells[name][0]
    if kind in graph.sequential and "D" in graph.netlist.cells[name][1]:
        return {"register": register_key(name), "pin": pin}
    if kind.startswith("sg13g2_tie"):
        return {"constant": 1 if "hi" in kind else 0}
    return {"instance": name, "pin": pin}


if __name__ == "__main__":
    main()
