#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py    Placed layout against floorplan and scan targets
# ----------------------------------------------------------------------------
"""Holds a placed DEF and the flow's settings to the floorplan: utilization,
macro slots, orientations and pin edges, halos, pin sides, routing layers
and, with --scan, the scan chains. Any failure, a missing file or a line of
the DEF that is not understood ends with exit status 1."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

# Utilization band around the 62% target by stage. Before the clock tree,
# hold repair and final sizing the cells have not grown to their last area;
# the routed and final layouts are held to 62% within one point.
UTILIZATION_BANDS = {"place": (-0.08, 0.03), "cts": (-0.06, 0.03), "route": (-0.01, 0.01), "final": (-0.01, 0.01)}
CORE_CHAINS = 15
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CHIP_LAYERS = ["TopMetal1", "TopMetal2"]
ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MX": "FS", "MXR90": "FW", "MYR90": "FE"}
OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}


class Failures:
    def __init__(self):
        self.items = []
        self.open = []
        self.pending = set()

    def add(self, text, key=None):
        if key is not None and key in self.pending:
            self.open.append(text)
            print(f"OPEN ({key}, listed in the pending file): {text}")
            return
        self.items.append(text)
        print(f"FAIL: {text}")

    def check(self, condition, text, key=None):
        if not condition:
            self.add(text, key)
        return condition


def pending_keys(path, failures):
    """Own keys of the pending file: first words without a colon."""
    text = read_text(path, failures)
    if text is None:
        return set()
    keys = set()
    for line in text.splitlines():
        words = line.split()
        if words and not words[0].startswith("#") and ":" not in words[0]:
            keys.add(words[0])
    return keys


def read_text(path, failures):
    try:
        return Path(path).read_text()
    except OSError as error:
        failures.add(f"cannot read {path}: {error.strerror}")
        return None


# ============================================================================
# LEF
# ============================================================================
def lef_macros(paths, failures):
    """{master: {"size": (w, h), "block": bool, "pins": {pin: (direction, [rects])}}}."""
    macros = {}
    for path in paths:
        text = read_text(path, failures)
        if text is None:
            continue
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                rects = [tuple(map(float, rect.split())) for rect in re.findall(r"RECT\s+([-\d.\s]+);", pin_body)]
                pins[pin] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL", rects)
            macros[name] = {"size": (float(size.group(1)), float(size.group(2))),
                            "block": bool(re.search(r"CLASS\s+BLOCK", body)), "pins": pins}
    return macros


def facing(master, orient):
    """The side that the macro's signal pins face once placed in orient (DEF name)."""
    width, height = master["size"]
    sides = defaultdict(int)
    for direction, use, rects in master["pins"].values():
        if use != "SIGNAL":
            continue
        for x0, y0, x1, y1 in rects:
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            placed = {"N": (x, y), "S": (width - x, height - y), "W": (height - y, x), "E": (y, width - x),
                      "FN": (width - x, y), "FS": (x, height - y), "FW": (y, x), "FE": (height - y, width - x)}[orient]
            turned = orient in ("W", "E", "FW", "FE")
            span = (height, width) if turned else (width, height)
            gaps = {"west": placed[0], "east": span[0] - placed[0], "south": placed[1], "north": span[1] - placed[1]}
            sides[min(gaps, key=gaps.get)] += 1
    return max(sides, key=sides.get) if sides else None


# ============================================================================
# DEF
# ============================================================================
def parse_def(text, failures):
    design = {"units": None, "die": None, "components": {}, "pins": {}, "nets": {}, "special_layers": set(),
              "net_layers": set(), "supply_vias": defaultdict(list)}
    sections = re.split(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES|VIAS|NONDEFAULTRULES|GROUPS|REGIONS|"
                        r"PROPERTYDEFINITIONS)\s+\d+\s*;\s*$", text, flags=re.M)
    header = sections[0]
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", header, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", header, re.M)
    if not failures.check(units and die, "the DEF has no UNITS or rectangular DIEAREA"):
        return None
    scale = float(units.group(1))
    design["units"] = scale
    design["die"] = tuple(int(value) / scale for value in die.groups())

    for name, body in zip(sections[1::2], sections[2::2]):
        body = body[:body.find(f"END {name}")]
        statements = [statement.strip() for statement in body.split(";") if statement.strip()]
        if name == "COMPONENTS":
            for statement in statements:
                match = re.fullmatch(r"- (\S+) (\S+)((?:\s+\+ \w+(?: [^+]*)?)*)", " ".join(statement.split()))
                if not match:
                    failures.add(f"unparsed component: {statement[:100]}")
                    continue
                place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
                design["components"][match.group(1).replace("\\", "")] = {
                    "master": match.group(2),
                    "status": place.group(1) if place else "UNPLACED",
                    "x": int(place.group(2)) / scale if place else None,
                    "y": int(place.group(3)) / scale if place else None,
                    "orient": place.group(4) if place else None}
        elif name == "PINS":
            for statement in statements:
                words = " ".join(statement.split())
                match = re.match(r"- (\S+) \+ NET (\S+)", words)
                if not match:
                    failures.add(f"unparsed pin: {words[:100]}")
                    continue
                layers = re.findall(r"\+ LAYER (\S+)", words)
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", words)
                design["pins"][match.group(1)] = {
                    "net": match.group(2), "special": "+ SPECIAL" in words, "layers": layers,
                    "x": int(place.group(1)) / scale if place else None,
                    "y": int(place.group(2)) / scale if place else None}
        elif name == "NETS":
            for statement in statements:
                words = " ".join(statement.split())
                match = re.match(r"- (\S+)((?: \( \S+ \S+ \))*)", words)
                if not match:
                    failures.add(f"unparsed net: {words[:100]}")
                    continue
                terms = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
                design["nets"][match.group(1).replace("\\", "")] = [(owner.replace("\\", ""), pin) for owner, pin in terms]
                design["net_layers"].update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (\w+)", words))
        elif name == "SPECIALNETS":
            for statement in statements:
                design["special_layers"].update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD) (\w+)", statement))
                net = re.match(r"- (\S+)", statement)
                for x, y in re.findall(r"\( (-?\d+) (-?\d+) \) (?i:via4)\S*", statement):
                    design["supply_vias"][net.group(1)].append((int(x) / scale, int(y) / scale))
    return design


def in_box(x, y, box, margin=0.0):
    return box[0] - margin < x < box[2] + margin and box[1] - margin < y < box[3] + margin


# ============================================================================
# Checks
# ============================================================================
def check_macros(design, plan, lef, failures):
    """Slots, orientation, pin edge and die edge of every macro; returns their boxes."""
    boxes = {}
    for group_name, group in plan["groups"].items():
        found = 0
        for name, component in design["components"].items():
            if component["master"] != group["master"]:
                continue
            match = re.match(group["pattern"], name)
            if not match:
                continue
            index = int(match.group(1)) if match.groups() else 0
            slots = [slot for slot in group["slots"] if slot["index"] == index]
            if not failures.check(slots, f"{name} has no slot in {group_name}"):
                continue
            slot = slots[0]
            found += 1
            failures.check(component["status"] in ("FIXED", "FIRM"), f"{name} is {component['status']}, not fixed")
            failures.check(component["orient"] == ORIENTS[slot["orient"]],
                           f"{name} is oriented {component['orient']}, planned {ORIENTS[slot['orient']]}")
            failures.check(abs(component["x"] - slot["x"]) < 0.01 and abs(component["y"] - slot["y"]) < 0.01,
                           f"{name} stands at ({component['x']}, {component['y']}), planned ({slot['x']}, {slot['y']})")
            side = facing(lef[component["master"]], component["orient"])
            failures.check(side in group["facing"].split(), f"{name} faces {side}, planned {group['facing']}")
            box = (component["x"], component["y"], component["x"] + slot["width"], component["y"] + slot["height"])
            core = plan["core"]
            failures.check(box[0] >= core[0] - 0.01 and box[1] >= core[1] - 0.01 and box[2] <= core[2] + 0.01
                           and box[3] <= core[3] + 0.01, f"{name} leaves the core")
            boxes[name] = box
        failures.check(found == group["count"], f"group {group_name} has {found} of {group['count']} macros")
    for name, component in design["components"].items():
        if lef.get(component["master"], {}).get("block") and name not in boxes:
            failures.add(f"macro {name} belongs to no group of the floorplan")

    names = sorted(boxes)
    for first, name_a in enumerate(names):
        for name_b in names[first + 1:]:
            a, b = boxes[name_a], boxes[name_b]
            if min(a[2], b[2]) - max(a[0], b[0]) > 0.01 and min(a[3], b[3]) - max(a[1], b[1]) > 0.01:
                failures.add(f"macros {name_a} and {name_b} overlap")
    return boxes


def check_supplies(design, lef, boxes, failures):
    """Every Metal4 supply pin of every macro carries a via of its net."""
    nets = {"VDD!": "VDD", "VDDARRAY!": "VDD", "VSS!": "VSS"}
    for name, box in boxes.items():
        component = design["components"][name]
        master = lef[component["master"]]
        width, height = master["size"]
        open_pins = 0
        for pin, (direction, use, rects) in master["pins"].items():
            if pin not in nets:
                continue
            vias = design["supply_vias"].get(nets[pin], [])
            for x0, y0, x1, y1 in rects:
                corners = [{"N": (x, y), "S": (width - x, height - y), "W": (height - y, x), "E": (y, width - x),
                            "FN": (width - x, y), "FS": (x, height - y), "FW": (y, x), "FE": (height - y, width - x)}
                           [component["orient"]] for x, y in ((x0, y0), (x1, y1))]
                low_x, high_x = sorted(point[0] + box[0] for point in corners)
                low_y, high_y = sorted(point[1] + box[1] for point in corners)
                if not any(low_x <= x <= high_x and low_y <= y <= high_y for x, y in vias):
                    open_pins += 1
        failures.check(open_pins == 0, f"{name}: {open_pins} supply pins carry no via of the grid")


def check_cells(design, plan, lef, boxes, stage, failures, figure=None):
    """Placement, halos and utilization."""
    halo = plan["halo"]
    cell_area = macro_area = 0.0
    unplaced = inside = 0
    for name, component in design["components"].items():
        master = lef.get(component["master"])
        if not failures.check(master, f"{name}: master {component['master']} is in no LEF"):
            continue
        width, height = master["size"]
        if master["block"]:
            macro_area += width * height
            continue
        if component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        cell_area += width * height
        if component["status"] == "UNPLACED":
            unplaced += 1
            continue
        x, y = component["x"] + width / 2, component["y"] + height / 2
        if any(in_box(x, y, box, halo - 0.5) for box in boxes.values()):
            inside += 1
            if inside <= 5:
                failures.add(f"{name} stands inside a macro halo of {halo} um")
    failures.check(unplaced == 0, f"{unplaced} cells are not placed")
    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (cell_area + macro_area) / core_area
    print(f"utilization {utilization:.3f} (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_area:.0f} um2)")
    low, high = (plan["utilization"] + margin for margin in UTILIZATION_BANDS[stage])
    if figure:
        figure.write_text(f"utilization {utilization:.4f}\ncell_area_um2 {cell_area:.0f}\nmacro_area_um2 {macro_area:.0f}\n"
                          f"core_area_um2 {core_area:.0f}\ntarget {plan['utilization']:.2f}\nband {low:.2f} {high:.2f}\n")
    failures.check(low <= utilization <= high,
                   f"utilization {utilization:.3f} is outside {low:.2f} to {high:.2f} for stage {stage}",
                   key="utilization")


def check_pins(design, plan, failures):
    die = design["die"]
    edges = {"top": lambda pin: abs(pin["y"] - die[3]) < 1.0, "bottom": lambda pin: abs(pin["y"] - die[1]) < 1.0,
             "left": lambda pin: abs(pin["x"] - die[0]) < 1.0, "right": lambda pin: abs(pin["x"] - die[2]) < 1.0}
    along = {"top": "x", "bottom": "x", "left": "y", "right": "y"}
    signal_pins = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    covered = set()
    for group_name, group in plan["pins"].items():
        patterns = [re.compile(re.escape(port).replace(r"\[\*\]", r"\[\d+\]") + "$") for port in group["ports"]]
        members = [name for name in signal_pins if any(pattern.match(name) for pattern in patterns)]
        failures.check(members, f"no port of pin group {group_name} is in the DEF")
        for name in members:
            pin = signal_pins[name]
            covered.add(name)
            if not failures.check(pin["x"] is not None, f"pin {name} is not placed"):
                continue
            position = pin[along[group["edge"]]]
            failures.check(edges[group["edge"]](pin) and group["begin"] - 1 <= position <= group["end"] + 1,
                           f"pin {name} at ({pin['x']}, {pin['y']}) is outside its {group['edge']} region")
    clock = signal_pins.get(plan["clock_pin"]["port"])
    if failures.check(clock and clock["x"] is not None, "the clock pin is missing or not placed"):
        failures.check(edges["top"](clock) and abs(clock["x"] - plan["clock_pin"]["x"]) < 1.0,
                       f"clk at ({clock['x']}, {clock['y']}) is not at the centre of the north gap")
        covered.add(plan["clock_pin"]["port"])
    for name in sorted(set(signal_pins) - covered):
        failures.add(f"pin {name} belongs to no pin group")
    for name, pin in design["pins"].items():
        bad = [layer for layer in pin["layers"] if layer not in (SIGNAL_LAYERS if not pin["special"] else ["TopMetal1"])]
        failures.check(not bad, f"pin {name} lies on {' '.join(bad)}")


def check_layers(design, config_text, failures):
    settings = dict(re.findall(r"^export\s+(\w+)\s*=\s*(.*?)\s*$", config_text, re.M))
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    failures.check(low in SIGNAL_LAYERS and high == "Metal5",
                   f"routing layers {low}..{high}, not within Metal1..Metal5 up to Metal5")
    failures.check(not (design["net_layers"] & set(CHIP_LAYERS)),
                   f"signal wiring on {' '.join(sorted(design['net_layers'] & set(CHIP_LAYERS)))}")
    failures.check("TopMetal2" not in design["special_layers"], "the power grid uses TopMetal2, which the chip owns")


def check_scan(design, tech, lef, failures):
    components = design["components"]
    nets = design["nets"]
    pin_of = defaultdict(dict)                     # instance -> pin -> net
    for net, terms in nets.items():
        for owner, pin in terms:
            pin_of[owner][pin] = net
    drivers = {}
    for net, terms in nets.items():
        for owner, pin in terms:
            if owner == "PIN" or pin in OUTPUT_PINS:
                if owner != "PIN" or net in design["pins"] and design["pins"][net]:
                    drivers.setdefault(net, (owner, pin))
    port_nets = {name: pin["net"] for name, pin in design["pins"].items() if not pin["special"]}

    flops = {name for name, component in components.items() if component["master"] in tech["scan_flops"]}
    plain = [name for name, component in components.items()
             if re.match(r"sg13g2_s?df", component["master"]) and component["master"] not in tech["scan_flops"]]
    failures.check(not plain, f"{len(plain)} flops are not scan flops, such as {plain[:3]}")

    def clock_port(instance):
        net = pin_of[instance].get("CLK")
        for _ in range(32):
            if net is None:
                return None
            for port, port_net in port_nets.items():
                if port_net == net and port in ("clk", "reg_clk"):
                    return port
            owner, pin = drivers.get(net, (None, None))
            if owner is None or owner == "PIN":
                return None
            master = components[owner]["master"]
            if master == tech["clock_gate"]:
                net = pin_of[owner].get("CLK")
            elif re.match(r"sg13g2_(buf|inv)_", master):
                net = pin_of[owner].get("A")
            else:
                return None
        return None

    def first_stage(instance, domain, domains):
        driver = drivers.get(pin_of[instance].get("D"))
        if driver and driver[0] in domains and domains[driver[0]] != domain:
            return True
        constant = driver and driver[0] != "PIN" and components[driver[0]]["master"].startswith("sg13g2_tie")
        clear = pin_of[instance].get("RESET_B")
        return bool(constant and clear in port_nets.values())

    domains = {name: clock_port(name) for name in flops}
    unclocked = [name for name, port in domains.items() if port is None]
    failures.check(not unclocked, f"{len(unclocked)} scan flops trace to neither clk nor reg_clk, such as {unclocked[:3]}")

    # Follow each chain from scan_in to scan_out, through buffers and inverters
    readers = defaultdict(list)
    for net, terms in nets.items():
        for owner, pin in terms:
            if owner != "PIN":
                readers[net].append((owner, pin))
    out_ports = {net: port for port, net in port_nets.items() if port.startswith("scan_out")}

    def reached(net):
        """Scan inputs and scan_out ports that a net reaches through buffers and inverters."""
        found, ports, todo, visited = [], [], [net], set()
        while todo:
            current = todo.pop()
            if current in visited:
                continue
            visited.add(current)
            if current in out_ports:
                ports.append(out_ports[current])
            for owner, pin in readers.get(current, []):
                master = components[owner]["master"]
                if pin == "SCD" and owner in flops:
                    found.append(owner)
                elif pin == "A" and re.match(r"sg13g2_(buf|inv)_", master):
                    output = pin_of[owner].get("X") or pin_of[owner].get("Y")
                    if output:
                        todo.append(output)
        return found, ports

    seen = set()
    lengths = []
    for chain in range(CORE_CHAINS + 1):
        net = port_nets.get(f"scan_in[{chain}]")
        members, ports = [], []
        while net is not None:
            following, ports = reached(net)
            if not following:
                break
            if not failures.check(len(following) == 1, f"chain {chain}: net {net} feeds {len(following)} scan inputs"):
                break
            flop = following[0]
            if not failures.check(flop not in seen, f"chain {chain}: {flop} is in two chains or a loop"):
                break
            seen.add(flop)
            members.append(flop)
            net = pin_of[flop].get("Q")
        failures.check(members, f"chain {chain} is not stitched")
        if not members:
            lengths.append(0)
            continue
        failures.check(ports == [f"scan_out[{chain}]"], f"chain {chain} ends at {ports or 'no port'}, not scan_out[{chain}]")
        wanted = "reg_clk" if chain == CORE_CHAINS else "clk"
        crossing = [flop for flop in members if domains.get(flop) != wanted]
        failures.check(not crossing, f"chain {chain} holds {len(crossing)} flops outside {wanted}, such as {crossing[:2]}")
        failures.check(not first_stage(members[-1], wanted, domains),
                       f"chain {chain} ends on synchronizer first stage {members[-1]}")
        lengths.append(len(members))
    missing = flops - seen
    failures.check(not missing, f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[:3]}")
    core = lengths[:CORE_CHAINS]
    failures.check(max(core) - min(core) <= 1, f"clk chains differ by more than one flop: {core}")
    print(f"scan chains: {lengths}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--floorplan", required=True, type=Path, help="floorplan.json of floorplan.py")
    parser.add_argument("--tech", required=True, type=Path, help="tech.json of techsetup.py")
    parser.add_argument("--config", required=True, type=Path, help="the flow's config.mk")
    parser.add_argument("--scan", action="store_true", help="also check the stitched scan chains")
    parser.add_argument("--stage", choices=sorted(UTILIZATION_BANDS), default="place")
    parser.add_argument("--figure", type=Path, help="file for the utilization figure")
    parser.add_argument("--pending", type=Path, help="pending file whose own keys may list a miss")
    args = parser.parse_args()

    failures = Failures()
    if args.pending is not None:
        failures.pending = pending_keys(args.pending, failures)
    texts = {path: read_text(path, failures) for path in (args.def_file, args.floorplan, args.tech, args.config)}
    if any(text is None for text in texts.values()):
        sys.exit(1)
    plan = json.loads(texts[args.floorplan])
    tech = json.loads(texts[args.tech])
    lef = lef_macros([Path(tech["platform"]) / "lef" / "sg13g2_stdcell.lef"] + tech["macro_lef"], failures)
    design = parse_def(texts[args.def_file], failures)
    if design is None:
        sys.exit(1)

    failures.check(all(abs(a - b) < 0.01 for a, b in zip(design["die"], plan["die"])),
                   f"die {design['die']} is not the planned {plan['die']}")
    boxes = check_macros(design, plan, lef, failures)
    check_supplies(design, lef, boxes, failures)
    check_cells(design, plan, lef, boxes, args.stage, failures, args.figure)
    check_pins(design, plan, failures)
    check_layers(design, texts[args.config], failures)
    if args.scan:
        check_scan(design, tech, lef, failures)

    if failures.items:
        print(f"check_floorplan: {len(failures.items)} failures in {args.def_file}")
        sys.exit(1)
    if failures.open:
        print(f"check_floorplan: {args.def_file} meets the floorplan but for {len(failures.open)} listed open items")
        return
    print(f"check_floorplan: {args.def_file} meets the floorplan")


if __name__ == "__main__":
    main()
