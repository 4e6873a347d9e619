#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_sram_inputs.py    Asynchronous clears behind the SRAM input pins
# ----------------------------------------------------------------------------
"""Traces each input pin of each SRAM macro in a flat netlist, except clocks
and pins tied to constants, back through combinational cells to the
registers that drive it. Fails if one of these registers has an asynchronous
clear or preset that is not tied to its inactive value, because the SRAM
hold checks do not see such a change. Cell pins, flip-flops and their clear
and preset pins come from the Liberty files."""

import argparse
import os
import re
import sys
from pathlib import Path

MACRO_PREFIX = "RM_IHPSG13_"
DEFAULT_LIB = "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
MACRO_LIB_DIR = "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
MACRO_LIB_CORNER = "_slow_1p08V_125C.lib"


class CheckError(Exception):
    pass


# ============================================================================
# Liberty
# ============================================================================
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|//[^\n]*|\\\n|\n|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if len(text) >= 2 and text[0] == '"' and text[-1] == '"' else text


def parse_liberty(path):
    tokens = [token for token in LIBERTY_TOKEN.findall(Path(path).read_text())
              if not token.startswith(("/*", "//", "\\"))]
    root = Group("root", [])
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token in ("\n", ";"):
            index += 1
            continue
        if token == "}":
            if len(stack) == 1:
                raise CheckError(f"{path}: unbalanced braces")
            stack.pop()
            index += 1
            continue
        name = token
        index += 1
        while index < count and tokens[index] == "\n":
            index += 1
        if index >= count:
            raise CheckError(f"{path}: ends inside a statement")
        if tokens[index] == ":":
            index += 1
            value = []
            while index < count and tokens[index] not in (";", "\n", "}"):
                value.append(tokens[index])
                index += 1
            stack[-1].attrs[name] = unquote(" ".join(value))
        elif tokens[index] == "(":
            index += 1
            args = []
            while index < count and tokens[index] != ")":
                if tokens[index] not in (",", "\n"):
                    args.append(unquote(tokens[index]))
                index += 1
            index += 1
            while index < count and tokens[index] == "\n":
                index += 1
            if index < count and tokens[index] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attrs.setdefault(name, args)
        else:
            raise CheckError(f"{path}: unexpected '{tokens[index]}' after '{name}'")
    if len(stack) != 1:
        raise CheckError(f"{path}: unbalanced braces")
    return root


# Liberty functions: ' and ! are NOT, ^ is XOR, * & and a space are AND,
# + and | are OR; values are 0, 1 and None (unknown)
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()^*&+|])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"cannot read the Liberty function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tokens.append(None)
    position = 0

    def peek():
        return tokens[position]

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise CheckError(f"unbalanced parentheses in '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise CheckError(f"cannot read the Liberty function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^", "'")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if peek() is not None:
        raise CheckError(f"cannot read the Liberty function '{text}'")
    return tree


def function_pins(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(function_pins(node) for node in tree[1:]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "pin":
        return values.get(tree[1])
    if kind == "not":
        value = evaluate(tree[1], values)
        return None if value is None else 1 - value
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return 1 if left == 1 and right == 1 else None
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return 0 if left == 0 and right == 0 else None
    if left is None or right is None:
        return None
    return left ^ right


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clocks = set()
        self.power = set()
        self.bus_bits = {}
        self.sequential = False
        self.asynchronous = []


def bus_bits(library, bus):
    type_name = bus.attrs.get("bus_type")
    for group in library.children("type"):
        if group.args and group.args[0] == type_name:
            first = int(group.attrs.get("bit_from", "0"))
            last = int(group.attrs.get("bit_to", "0"))
            step = -1 if first > last else 1
            return list(range(first, last + step, step))
    raise CheckError(f"bus {bus.args[0]} has no bus_type of its library")


def read_cells(path):
    root = parse_liberty(path)
    cells = {}
    for library in root.children("library"):
        for group in library.children("cell"):
            cell = Cell(group.args[0])
            for pg_pin in group.children("pg_pin"):
                cell.power.add(pg_pin.args[0])
            pins = [(pin, None) for pin in group.children("pin")]
            for bus in group.children("bus"):
                cell.bus_bits[bus.args[0]] = bus_bits(library, bus)
                pins.append((bus, bus.attrs.get("direction")))
            for pin, inherited in pins:
                name = pin.args[0]
                direction = pin.attrs.get("direction", inherited)
                if direction == "input":
                    cell.inputs.append(name)
                elif direction in ("output", "inout"):
                    function = pin.attrs.get("function")
                    cell.outputs[name] = parse_function(function) if function else None
                if pin.attrs.get("clock", "false").strip('"') == "true":
                    cell.clocks.add(name)
            for kind in ("ff", "latch", "ff_bank", "latch_bank"):
                for storage in group.children(kind):
                    cell.sequential = True
                    for attribute in ("clear", "preset"):
                        if attribute in storage.attrs:
                            cell.asynchronous.append((attribute, parse_function(storage.attrs[attribute])))
            if group.children("statetable") or "clock_gating_integrated_cell" in group.attrs:
                cell.sequential = True
            cells[cell.name] = cell
    if not cells:
        raise CheckError(f"{path}: no cells")
    return cells


# ============================================================================
# Netlist
# ============================================================================
NETLIST_TOKEN = re.compile(r"(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)"
                           r"|([()\[\]{},;.:=#])|(\S)")


def number_bits(text):
    text = text.replace(" ", "").replace("_", "")
    if "'" not in text:
        value = int(text)
        return [str((value >> bit) & 1) for bit in range(31, -1, -1)]
    size, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    base = rest[0].lower()
    digits = rest[1:].lower()
    if base == "d":
        value = bin(int(digits))[2:]
    else:
        per_digit = {"b": 1, "o": 3, "h": 4}[base]
        value = ""
        for digit in digits:
            if digit in "xz?":
                value += "x" * per_digit
            else:
                value += format(int(digit, 16), f"0{per_digit}b")
    width = int(size) if size else len(value)
    value = value[-width:].rjust(width, "x" if value[:1] == "x" else "0")
    return list(value)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.vectors = {}
        self.ports = {}
        self.assigns = []
        self.instances = []
        self.tokens = []
        self.position = 0

    def error(self, message):
        raise CheckError(f"{self.path}: {message} near token {self.position}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def take(self, wanted=None):
        kind, text = self.peek()
        if kind is None:
            self.error("unexpected end of file")
        if wanted is not None and text != wanted:
            self.error(f"expected '{wanted}', found '{text}'")
        self.position += 1
        return kind, text

    def identifier(self):
        kind, text = self.take()
        if kind not in ("escaped", "name"):
            self.error(f"expected a name, found '{text}'")
        return text[1:] if kind == "escaped" else text

    def parse(self):
        text = Path(self.path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        kinds = ("escaped", "name", "number", "punct", "bad")
        for match in NETLIST_TOKEN.finditer(text):
            kind = kinds[match.lastindex - 1]
            if kind == "bad":
                raise CheckError(f"{self.path}: cannot read '{match.group(0)}'")
            self.tokens.append((kind, match.group(0)))
        modules = 0
        while self.peek()[0] is not None:
            self.take("module")
            modules += 1
            if modules > 1:
                self.error("more than one module; the check reads flat netlists only")
            self.identifier()
            if self.peek()[1] == "(":
                self.take("(")
                while self.peek()[1] != ")":
                    self.take()
                self.take(")")
            self.take(";")
            self.module_items()
        if modules == 0:
            raise CheckError(f"{self.path}: no module")

    def range_bits(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        first = int(self.take()[1])
        self.take(":")
        last = int(self.take()[1])
        self.take("]")
        step = -1 if first > last else 1
        return list(range(first, last + step, step))

    def module_items(self):
        while True:
            kind, text = self.peek()
            if text == "endmodule":
                self.take()
                return
            if text in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration()
            elif text == "assign":
                self.take()
                while True:
                    left = self.expression()
                    self.take("=")
                    right = self.expression()
                    if len(left) != len(right):
                        right = (["0"] * len(left) + right)[-len(left):]
                    self.assigns.extend(zip(left, right))
                    if self.peek()[1] != ",":
                        break
                    self.take(",")
                self.take(";")
            elif kind in ("name", "escaped"):
                self.instance()
            else:
                self.error(f"unexpected '{text}'")

    def declaration(self):
        _, keyword = self.take()
        bits = self.range_bits()
        while True:
            name = self.identifier()
            if bits is not None:
                self.vectors[name] = bits
            if keyword in ("input", "output", "inout"):
                self.ports[name] = keyword
            if keyword in ("supply0", "supply1"):
                self.assigns.append(((name, None), keyword[-1]))
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def expression(self):
        kind, text = self.peek()
        if text == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.tokens[self.position + 1][1] == "{":
                count = int(self.take()[1])
                inner = self.expression()
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression())
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            return number_bits(text)
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            first = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                last = int(self.take()[1])
                self.take("]")
                step = -1 if first > last else 1
                return [(name, bit) for bit in range(first, last + step, step)]
            self.take("]")
            return [(name, first)]
        if name in self.vectors:
            return [(name, bit) for bit in self.vectors[name]]
        return [(name, None)]

    def instance(self):
        cell = self.identifier()
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_parentheses()
        name = self.identifier()
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            connections[pin] = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances.append((cell, name, connections))

    def skip_parentheses(self):
        self.take("(")
        depth = 1
        while depth:
            _, text = self.take()
            depth += {"(": 1, ")": -1}.get(text, 0)


def net_name(bit):
    if isinstance(bit, str):
        return f"constant {bit}"
    name, index = bit
    return name if index is None else f"{name}[{index}]"


# ============================================================================
# Check
# ============================================================================
def pin_bits(cell, pin, connection):
    if pin in cell.bus_bits:
        indices = cell.bus_bits[pin]
        if len(indices) != len(connection):
            raise CheckError(f"{pin} of {cell.name} has {len(indices)} bits, the netlist connects {len(connection)}")
        return [(f"{pin}[{index}]", bit) for index, bit in zip(indices, connection)]
    if len(connection) > 1:
        raise CheckError(f"pin {pin} of {cell.name} is one bit, the netlist connects {len(connection)}")
    return [(pin, bit) for bit in connection]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--lib", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / DEFAULT_LIB)
    parser.add_argument("--macro-lib", type=Path, action="append", default=[],
                        help="Liberty of a macro; by default the kit's slow corner of each macro found")
    args = parser.parse_args()

    try:
        failures = check(args)
    except (CheckError, OSError, ValueError, IndexError, RecursionError) as error:
        print(f"check_sram_inputs: FAIL: {error}")
        return 1
    return 1 if failures else 0


def check(args):
    cells = read_cells(args.lib)
    netlist = Netlist(args.netlist)
    netlist.parse()

    macro_types = sorted({cell for cell, _, _ in netlist.instances if cell.startswith(MACRO_PREFIX)})
    if not macro_types:
        raise CheckError(f"{args.netlist}: no {MACRO_PREFIX}* macro")
    macro_libs = list(args.macro_lib)
    if not macro_libs:
        kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / MACRO_LIB_DIR
        macro_libs = [kit / f"{macro}{MACRO_LIB_CORNER}" for macro in macro_types]
    for path in macro_libs:
        cells.update(read_cells(path))

    # Drivers of every net bit
    drivers = {}

    def add_driver(bit, driver):
        if isinstance(bit, str):
            return
        if bit in drivers:
            raise CheckError(f"{net_name(bit)} has two drivers")
        drivers[bit] = driver

    for name, direction in netlist.ports.items():
        if direction == "input":
            for bit in netlist.vectors.get(name, [None]):
                add_driver((name, bit), ("port", name))
    for left, right in netlist.assigns:
        add_driver(left, ("assign", right))

    instance_pins = []
    for cell_name, name, connections in netlist.instances:
        cell = cells.get(cell_name)
        if cell is None:
            if any(connections.values()):
                raise CheckError(f"cell {cell_name} of {name} is in no Liberty file")
            continue
        pins = {}
        for pin, connection in connections.items():
            if pin in cell.power or not connection:
                continue
            if pin not in cell.inputs and pin not in cell.outputs:
                raise CheckError(f"{name}: {cell_name} has no pin {pin}")
            for bit_pin, bit in pin_bits(cell, pin, connection):
                pins[bit_pin] = bit
                if pin in cell.outputs:
                    add_driver(bit, ("cell", name, bit_pin))
        instance_pins.append((cell, name, pins))
    by_name = {name: (cell, pins) for cell, name, pins in instance_pins}

    # Constant value of a net bit, through tie cells, assigns and logic
    constants = {}

    def constant(bit, depth=0):
        if isinstance(bit, str):
            return int(bit) if bit in "01" else None
        if bit in constants:
            return constants[bit]
        constants[bit] = None
        value = None
        driver = drivers.get(bit)
        if driver and driver[0] == "assign":
            value = constant(driver[1], depth + 1)
        elif driver and driver[0] == "cell":
            cell, pins = by_name[driver[1]]
            function = cell.outputs.get(driver[2])
            if function is not None and not cell.sequential and depth < 64:
                inputs = {pin: constant(pins[pin], depth + 1) for pin in function_pins(function) if pin in pins}
                value = evaluate(function, inputs)
        constants[bit] = value
        return value

    # Sources of a net bit through combinational logic
    cones = {}

    def cone(start):
        if start in cones:
            return cones[start]
        result = {"registers": set(), "ports": set(), "macros": set(), "undriven": set(), "live": False}
        seen = set()
        stack = [start]
        while stack:
            bit = stack.pop()
            if isinstance(bit, str) or bit in seen:
                continue
            seen.add(bit)
            if constant(bit) is not None:
                continue
            driver = drivers.get(bit)
            if driver is None:
                result["undriven"].add(net_name(bit))
                continue
            if driver[0] == "port":
                result["ports"].add(driver[1])
                result["live"] = True
            elif driver[0] == "assign":
                stack.append(driver[1])
            else:
                cell, pins = by_name[driver[1]]
                result["live"] = True
                if cell.name.startswith(MACRO_PREFIX):
                    result["macros"].add(driver[1])
                elif cell.sequential:
                    result["registers"].add(driver[1])
                else:
                    stack.extend(pins[pin] for pin in cell.inputs if pin in pins)
        cones[start] = result
        return result

    # Asynchronous clear and preset of a register that are not held inactive
    def live_asynchronous(name):
        cell, pins = by_name[name]
        live = []
        for attribute, function in cell.asynchronous:
            values = {pin: constant(pins[pin]) if pin in pins else None for pin in function_pins(function)}
            if evaluate(function, values) != 0:
                nets = ", ".join(describe(pins.get(pin)) for pin in sorted(function_pins(function)))
                live.append(f"{attribute} {nets}")
        return live

    def describe(bit):
        if bit is None:
            return "open"
        value = constant(bit)
        if value is not None:
            return f"{net_name(bit)} (constant {value})"
        sources = cone(bit)
        names = sorted(sources["registers"] | sources["ports"] | sources["macros"])
        return f"{net_name(bit)} (from {', '.join(names[:3]) or 'nothing'})"

    macros = [(cell, name, pins) for cell, name, pins in instance_pins if cell.name.startswith(MACRO_PREFIX)]
    failures = []
    checked = 0
    clock_pins = 0
    constant_pins = 0
    registers = set()
    offending = {}
    for cell, name, pins in sorted(macros, key=lambda item: item[1]):
        traced = 0
        for pin, bit in sorted(pins.items()):
            base = pin.split("[")[0]
            if base not in cell.inputs:
                continue
            if base in cell.clocks:
                clock_pins += 1
                continue
            sources = cone(bit)
            if sources["undriven"]:
                failures.append(f"{name} {pin}: undriven net {sorted(sources['undriven'])[0]}")
            if not sources["live"]:
                constant_pins += 1
                continue
            traced += 1
            checked += 1
            registers.update(sources["registers"])
            for register in sorted(sources["registers"]):
                if register not in offending:
                    offending[register] = live_asynchronous(register)
                if offending[register]:
                    failures.append(f"{name} {pin} <- {register}: {'; '.join(offending[register])}")
        if traced == 0:
            failures.append(f"{name}: no input pin traced to a source")

    bad_registers = sorted(register for register, live in offending.items() if live)
    print(f"netlist            {args.netlist}")
    print(f"macros             {len(macros)}")
    print(f"pins checked       {checked}")
    print(f"clock pins         {clock_pins}")
    print(f"constant pins      {constant_pins}")
    print(f"registers found    {len(registers)}")
    print(f"registers failing  {len(bad_registers)}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("check_sram_inputs: " + (f"FAIL, {len(failures)} findings" if failures else "PASS"))
    return failures


if __name__ == "__main__":
    sys.exit(main())
