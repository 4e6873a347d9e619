# ----------------------------------------------------------------------------
# check_views.py    Checks of the hand-off views against the layout
# ----------------------------------------------------------------------------
import argparse
import math
import re
import sys
from pathlib import Path

TOLERANCE_NS = 0.020

PORT_GROUPS = [
    ("pixel input",    r"pix_"),
    ("profile stream", r"prof_"),
    ("register port",  r"reg_(?!rst_n)"),
    ("scan",           r"scan_"),
    ("resets",         r"(rst_n|reg_rst_n)$"),
]


def fail(text):
    print(f"FAIL: {text}")
    return 1


def group_of(port):
    for name, pattern in PORT_GROUPS:
        if re.match(pattern, port):
            return name
    return "other"


# ============================================================================
# Liberty
# ============================================================================
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.|\\\n)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def all(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    tokens = [token for token in TOKEN.findall(Path(path).read_text())
              if token.strip() and not token.startswith("/*") and token != "\\\n"]
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", position)
            stack[-1].attributes[name] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            close = tokens.index(")", position)
            args = [value.strip('"') for value in tokens[position + 2:close] if value != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else ""
            if after == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1].complex.setdefault(name, []).append(args)
                position = close + 2 if after == ";" else close + 1
        else:
            raise ValueError(f"{path}: cannot read Liberty near '{' '.join(tokens[position:position + 6])}'")
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    libraries = root.all("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: expected one library group")
    return libraries[0]


def model_cell(path):
    library = read_liberty(path)
    cells = library.all("cell")
    if len(cells) != 1:
        raise ValueError(f"{path}: expected one cell")
    return library, cells[0]


def model_pins(library, cell):
    """{port: [timing groups]} of every bit, bus timing given to each of its bits."""
    widths = {}
    for kind in library.all("type"):
        low, high = sorted(int(kind.attributes[key]) for key in ("bit_from", "bit_to"))
        widths[kind.args[0]] = range(low, high + 1)
    pins = {}
    for pin in cell.all("pin"):
        pins[pin.args[0]] = list(pin.all("timing"))
    for bus in cell.all("bus"):
        bits = [f"{bus.args[0]}[{bit}]" for bit in widths.get(bus.attributes.get("bus_type"), [])]
        for pin in bus.all("pin"):
            pins[pin.args[0]] = list(pin.all("timing"))
        for bit in bits:
            pins.setdefault(bit, []).extend(bus.all("timing"))
    return pins


def numbers(text):
    return [float(value) for value in text.replace('"', " ").replace(",", " ").split()]


def table(library, group):
    """(axes by variable name, values as rows) of a table group."""
    template = next((entry for entry in library.all("lu_table_template") if entry.args[0] == group.args[0]), None)
    axes = []
    for index in (1, 2):
        key = f"index_{index}"
        values = group.complex.get(key) or (template.complex.get(key) if template else None)
        variable = template.attributes.get(f"variable_{index}") if template else None
        if values:
            axes.append((variable, numbers(" ".join(values[0]))))
    rows = [numbers(row) for row in group.complex["values"][0]]
    return axes, rows


def interpolate(points, values, at):
    if len(points) == 1:
        return values[0]
    upper = next((index for index, point in enumerate(points) if point >= at), len(points) - 1)
    upper = min(max(upper, 1), len(points) - 1)
    low, high = points[upper - 1], points[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (at - low) / (high - low)


def lookup(library, group, wanted):
    """The table at wanted {variable: value}; a variable not named is taken at 0."""
    axes, rows = table(library, group)
    if not axes:
        return rows[0][0]
    if len(axes) == 1:
        variable, points = axes[0]
        return interpolate(points, rows[0] if len(rows) == 1 else [row[0] for row in rows], wanted.get(variable, 0.0))
    (first, first_points), (second, second_points) = axes
    column = [interpolate(second_points, row, wanted.get(second, 0.0)) for row in rows]
    return interpolate(first_points, column, wanted.get(first, 0.0))


# ============================================================================
# SDC
# ============================================================================
def sdc_commands(path):
    text = Path(path).read_text().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def sdc_ports(command):
    return re.findall(r"get_ports \{([^}]*)\}", command)


def constants(path):
    found = {}
    for command in sdc_commands(path):
        match = re.match(r"set_case_analysis\s+(\S+)\s", command)
        if match:
            for port in sdc_ports(command):
                found[port] = match[1]
    return found


def cell_derate(path, side):
    """The design-wide derate on cell delays of side "-late" or "-early", 1.0 if none is set."""
    derate = 1.0
    for command in sdc_commands(path):
        words = command.split()
        if words[0] != "set_timing_derate" or side not in words or "[" in command:
            continue
        kinds = {word for word in words if word in ("-cell_delay", "-net_delay", "-cell_check")}
        if not kinds or "-cell_delay" in kinds:
            derate = float(words[-1])
    return derate


def hold_free_ports(path):
    """Ports whose hold check the constraints drop whole (set_false_path -hold -from ports only)."""
    found = set()
    for command in sdc_commands(path):
        words = command.split()
        if words[0] != "set_false_path" or "-hold" not in words or "-from" not in words:
            continue
        if any(word in words for word in ("-to", "-through", "-setup", "-rise_from", "-fall_from")):
            continue
        found.update(port for group in sdc_ports(command) for port in group.split())
    return found


def loads(path):
    found = {}
    for command in sdc_commands(path):
        match = re.match(r"set_load\s+(?:-pin_load\s+)?([\d.eE+-]+)\s", command)
        if match:
            for port in sdc_ports(command):
                found[port] = float(match[1])
    return found


# ============================================================================
# LEF and DEF
# ============================================================================
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def def_pins(path):
    """(die (x0, y0, x1, y1) in um, {pin: (direction, use, {(layer, rect)})})."""
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    pins = {}
    for entry in section[1].split("\n    - ")[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = set()
        for port in re.split(r"\+ PORT", entry)[1:] or [entry]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                raise ValueError(f"{path}: pin {name} has a shape without a place")
            x, y, orient = int(place[1]), int(place[2]), place[3]
            for layer, *corners in re.findall(r"\+ LAYER (\S+)(?: \+ \w+ \S+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                a = ORIENT[orient](int(corners[0]), int(corners[1]))
                b = ORIENT[orient](int(corners[2]), int(corners[3]))
                rect = (min(a[0], b[0]) + x, min(a[1], b[1]) + y, max(a[0], b[0]) + x, max(a[1], b[1]) + y)
                shapes.add((layer, tuple(round(value / units, 3) for value in rect)))
        pins[name] = (direction[1] if direction else "", use[1] if use else "SIGNAL", shapes)
    return die, pins


def lef_pins(path, macro):
    text = Path(path).read_text()
    body = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
    if not body:
        raise ValueError(f"{path}: no macro {macro}")
    size = [float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body[1]).groups()]
    pins = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body[1], re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", pin)
        use = re.search(r"USE (\w+)", pin)
        shapes = set()
        for port in re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin, re.M | re.S):
            layer = None
            for line in port.splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.add((layer, tuple(round(float(value), 3) for value in words[-4:])))
        pins[name] = (direction[1] if direction else "", use[1] if use else "SIGNAL", shapes)
    return size, pins


# A revision's abstract against the released one: outline, pin names,
# directions, uses and every pin shape
def check_same_lef(arguments):
    size, pins = lef_pins(arguments.lef, arguments.macro)
    released_size, released = lef_pins(arguments.released, arguments.macro)
    failures = 0
    print(f"LEF {arguments.lef}: {len(pins)} pins; released {arguments.released}: {len(released)} pins")
    if size != released_size:
        failures += fail(f"size {size[0]} x {size[1]} against the released {released_size[0]} x {released_size[1]}")
    for name in sorted(set(pins) ^ set(released)):
        failures += fail(f"pin {name} is in {'the revision' if name in pins else 'the release'} only")
    shapes = 0
    for name in sorted(set(pins) & set(released)):
        shapes += len(released[name][2])
        if pins[name] != released[name]:
            failures += fail(f"pin {name} differs: {pins[name][:2]} against {released[name][:2]}, "
                             f"{len(pins[name][2] ^ released[name][2])} shapes not shared")
    print(f"{len(set(pins) & set(released))} pins and {shapes} shapes compared, outline {size[0]} x {size[1]}")
    return failures


def sides(shapes, die):
    x0, y0, x1, y1 = die
    found = set()
    for _, (left, bottom, right, top) in shapes:
        if top >= y1:
            found.add("N")
        if bottom <= y0:
            found.add("S")
        if right >= x1:
            found.add("E")
        if left <= x0:
            found.add("W")
    return "".join(sorted(found)) or "inside"


def check_lef(arguments):
    die, placed = def_pins(arguments.definition)
    size, abstract = lef_pins(arguments.lef, arguments.macro)
    failures = 0
    print(f"LEF {arguments.lef}: {len(abstract)} pins; DEF {arguments.definition}: {len(placed)} pins")
    if [round(value, 3) for value in size] != [round(die[2] - die[0], 3), round(die[3] - die[1], 3)]:
        failures += fail(f"LEF size {size[0]} x {size[1]} against the DEF's die {die[2] - die[0]} x {die[3] - die[1]}")
    for name in sorted(set(placed) - set(abstract)):
        failures += fail(f"pin {name} is in the DEF only")
    for name in sorted(set(abstract) - set(placed)):
        failures += fail(f"pin {name} is in the LEF only")
    compared = 0
    for name in sorted(set(placed) & set(abstract)):
        direction, use, shapes = placed[name]
        lef_direction, lef_use, lef_shapes = abstract[name]
        if direction != lef_direction or use != lef_use:
            failures += fail(f"pin {name}: {lef_direction} {lef_use} in the LEF, {direction} {use} in the DEF")
        layers, lef_layers = sorted({layer for layer, _ in shapes}), sorted({layer for layer, _ in lef_shapes})
        if layers != lef_layers:
            failures += fail(f"pin {name}: layers {' '.join(lef_layers)} in the LEF, {' '.join(layers)} in the DEF")
        side, lef_side = sides(shapes, die), sides(lef_shapes, (0.0, 0.0, *size))
        if side != lef_side:
            failures += fail(f"pin {name}: side {lef_side} in the LEF, {side} in the DEF")
        if use == "SIGNAL" and shapes != lef_shapes:
            failures += fail(f"pin {name}: shapes differ, LEF {sorted(lef_shapes)[:2]} DEF {sorted(shapes)[:2]}")
        if not shapes:
            failures += fail(f"pin {name} has no shape in the DEF")
        compared += 1
    tally = {}
    for name in set(placed) & set(abstract):
        key = (sides(placed[name][2], die), " ".join(sorted({layer for layer, _ in placed[name][2]})))
        tally[key] = tally.get(key, 0) + 1
    for (side, layers), count in sorted(tally.items()):
        print(f"  side {side:6s} layers {layers:20s} pins {count}")
    outside = [name for name, (_, use, shapes) in placed.items() if use == "SIGNAL"
               and any(rect[0] < die[0] or rect[1] < die[1] or rect[2] > die[2] or rect[3] > die[3] for _, rect in shapes)]
    if outside:
        print(f"  note: signal pins reaching outside the die in both views: {' '.join(sorted(outside))}")
    print(f"{compared} pins compared, {failures} failures")
    return failures


# ============================================================================
# Arcs
# ============================================================================
def check_arcs(arguments):
    _, placed = def_pins(arguments.definition)
    ports = sorted(name for name, (_, use, _) in placed.items() if use not in ("POWER", "GROUND"))
    held = constants(arguments.sdc)
    failures = 0
    for path in arguments.lib:
        library, cell = model_cell(path)
        pins = model_pins(library, cell)
        related = set()
        for timings in pins.values():
            for timing in timings:
                related.update(timing.attributes.get("related_pin", "").split())
        with_arc, constant = 0, []
        for port in ports:
            if port not in pins:
                failures += fail(f"{path}: port {port} is missing from the model")
            elif pins[port] or port in related:
                with_arc += 1
            elif port in held:
                constant.append(f"{port}={held[port]}")
            else:
                failures += fail(f"{path}: port {port} has no arc and is no constant in {arguments.sdc}")
        for name in sorted(set(pins) - set(ports)):
            failures += fail(f"{path}: model pin {name} is no port of the layout")
        print(f"{Path(path).name}: {len(ports)} ports, {with_arc} with arcs, constants {' '.join(constant) or 'none'}")
    print(f"{failures} failures")
    return failures


# ============================================================================
# Model against flat timing
# ============================================================================
def model_values(path, output_loads, late, early):
    """{(kind, port, clock, edge): ns} of the setup, hold and clock-to-output arcs, as a top reads them.

    Late clock-to-output arcs are the plain rising_edge groups, early ones those with an sdf_cond. A
    top's timer loads an output with its own net and the pin's capacitance, and derates the delay
    arcs by the mode's late or early cell derate. The checks already hold the derates of the
    layout's timing. Of several arcs with one key, the most restrictive counts.
    """
    library, cell = model_cell(path)
    capacitance = {pin.args[0]: float(pin.attributes.get("capacitance", 0.0))
                   for pin in cell.all("pin") + [pin for bus in cell.all("bus") for pin in bus.all("pin")]}
    values = {}

    def keep(key, value, pick):
        values[key] = pick(values[key], value) if key in values else value

    for port, timings in model_pins(library, cell).items():
        for timing in timings:
            kind = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin", "")
            if kind in ("setup_rising", "recovery_rising", "hold_rising", "removal_rising"):
                name = "setup" if kind in ("setup_rising", "recovery_rising") else "hold"
                for edge in ("rise", "fall"):
                    for group in timing.all(f"{edge}_constraint"):
                        keep((name, port, clock, edge), lookup(library, group, {}), max)
            elif kind == "rising_edge":
                if port not in output_loads:
                    raise ValueError(f"{path}: output {port} has no set_load in the mode's constraints")
                is_early = "sdf_cond" in timing.attributes
                name, derate, pick = ("clock_to_output_min", early, min) if is_early else ("clock_to_output", late, max)
                for edge in ("rise", "fall"):
                    for group in timing.all(f"cell_{edge}"):
                        load = output_loads[port] + capacitance.get(port, 0.0)
                        value = derate * lookup(library, group, {"total_output_net_capacitance": load})
                        keep((name, port, clock, edge), value, pick)
            elif kind in ("setup_falling", "recovery_falling", "hold_falling", "removal_falling", "falling_edge"):
                raise ValueError(f"{path}: port {port} has a {kind} arc, which this check does not compare")
    return values


def flat_values(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        kind, port, clock, edge, value = line.split()
        values[(kind, port, clock, edge)] = float(value)
    if not values:
        raise ValueError(f"{path}: no flat timing")
    return values


def check_timing(arguments):
    model = model_values(arguments.lib, loads(arguments.sdc), cell_derate(arguments.sdc, "-late"),
                         cell_derate(arguments.sdc, "-early"))
    flat = flat_values(arguments.flat)
    # The flat timing drops every exception, so it times hold at ports whose
    # hold the constraints drop; a model has no such arc, and must not.
    dropped = hold_free_ports(arguments.sdc)
    flat = {key: value for key, value in flat.items() if not (key[0] == "hold" and key[1] in dropped)}
    failures = 0
    for key in sorted(set(model) - set(flat)):
        failures += fail(f"{' '.join(key)}: in the model only ({model[key]:.3f} ns)")
    for key in sorted(set(flat) - set(model)):
        failures += fail(f"{' '.join(key)}: in the flat timing only ({flat[key]:.3f} ns)")
    worst = {}
    for key in sorted(set(model) & set(flat)):
        kind, port = key[0], key[1]
        difference = model[key] - flat[key]
        group = (group_of(port), kind)
        count, largest, where = worst.get(group, (0, 0.0, ""))
        if abs(difference) >= abs(largest):
            largest, where = difference, f"{port} {key[2]} {key[3]}"
        worst[group] = (count + 1, largest, where)
        if abs(difference) > TOLERANCE_NS:
            failures += fail(f"{' '.join(key)}: model {model[key]:.4f} ns, flat {flat[key]:.4f} ns, "
                             f"{difference * 1000:+.1f} ps")
    print(f"{Path(arguments.lib).name} against {Path(arguments.flat).name}, limit {TOLERANCE_NS * 1000:.0f} ps, "
          f"no hold at {' '.join(sorted(dropped)) or 'no port'} by the constraints")
    print(f"  {'ports':16s} {'arc':20s} {'arcs':>5s} {'worst ps':>9s}  at")
    for (group, kind), (count, largest, where) in sorted(worst.items()):
        print(f"  {group:16s} {kind:20s} {count:5d} {largest * 1000:+9.1f}  {where}")
    print(f"{sum(count for count, _, _ in worst.values())} arcs compared, {failures} failures")
    return failures


# ============================================================================
# Command line
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    checks = parser.add_subparsers(dest="check", required=True)
    lef = checks.add_parser("lef")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--def", dest="definition", required=True)
    lef.add_argument("--macro", default="lle")
    same = checks.add_parser("same-lef")
    same.add_argument("--lef", required=True)
    same.add_argument("--released", required=True)
    same.add_argument("--macro", default="lle")
    arcs = checks.add_parser("arcs")
    arcs.add_argument("--lib", nargs="+", required=True)
    arcs.add_argument("--sdc", required=True)
    arcs.add_argument("--def", dest="definition", required=True)
    timing = checks.add_parser("timing")
    timing.add_argument("--lib", required=True)
    timing.add_argument("--flat", required=True)
    timing.add_argument("--sdc", required=True)
    arguments = parser.parse_args()
    try:
        failures = {"lef": check_lef, "same-lef": check_same_lef, "arcs": check_arcs,
                    "timing": check_timing}[arguments.check](arguments)
    except (OSError, ValueError, KeyError, IndexError, AttributeError, TypeError) as error:
        failures = fail(f"{arguments.check} check could not run: {error!r}")
    print("PASS" if not failures else "FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
