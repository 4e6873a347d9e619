#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rc_fit.py    Per-layer wire and via RC fitted to extraction
# ----------------------------------------------------------------------------
"""Fits per-layer wire resistance per micron, capacitance per micron to
ground and to a same-layer neighbour one and two tracks away, and resistance
per via cut to the extracted parasitics of a routed layout, and writes the
table that the flow's estimates read. Each layer also gets one capacitance
per micron at the layout's mean neighbour run, for the estimates that see
no neighbours."""

import argparse
import datetime
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

import numpy

import rc_neighbours

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "flow" / "rc_table.json"

# Sign-off times the slow corner on the kit's nominal rules with every
# capacitance scaled by 1.12, the spread of the kit's other rule sets.
SLOW_CAPACITANCE_SCALE = 1.12

# Nets longer than this count for the per-net criterion
LONG_NET_UM = 200.0


# ============================================================================
# Technology
# ============================================================================
def read_tech_lef(path):
    """Routing and cut layers in order, and the LEF's vias."""
    text = re.sub(r"#.*", "", Path(path).read_text())
    routing, cuts = [], []
    for name, body in re.findall(r"^\s*LAYER\s+(\w+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
        if not kind:
            continue
        if kind.group(1) == "ROUTING":
            routing.append(name)
        elif kind.group(1) == "CUT":
            cuts.append(name)
    vias = {}
    for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S | re.I):
        vias[name] = via_from_rects(body, cuts)
    return routing, cuts, vias


def via_from_rects(body, cuts):
    """(lower, cut, upper, cut count) from a via's LAYER and RECT lines."""
    layers, count, layer = [], 0, None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            layers.append(layer)
        elif words[:1] == ["RECT"] and layer in cuts:
            count += 1
    cut = next(name for name in layers if name in cuts)
    metals = [name for name in layers if name not in cuts]
    return metals[0], cut, metals[-1], max(count, 1)


# ============================================================================
# Routed wires from DEF
# ============================================================================
def read_def_vias(lines, cuts):
    vias = {}
    body = []
    for line in lines:
        if line.startswith("END VIAS"):
            break
        body.append(line.strip())
    for statement in " ".join(body).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        if "LAYERS" in words:
            at = words.index("LAYERS")
            lower, cut, upper = words[at + 1:at + 4]
            count = 1
            if "ROWCOL" in words:
                at = words.index("ROWCOL")
                count = int(words[at + 1]) * int(words[at + 2])
        else:
            rects = re.findall(r"\+\s*RECT\s+(\w+)", statement)
            cut = next(layer for layer in rects if layer in cuts)
            metals = [layer for layer in dict.fromkeys(rects) if layer not in cuts]
            lower, upper, count = metals[0], metals[-1], rects.count(cut)
        vias[name] = (lower, cut, upper, count)
    return vias


ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def walk_net(words, vias, net):
    """Adds the wire length per layer and the vias per cut layer of one net.

    A via of n cuts counts 1/n, as its resistance does."""
    at = 0
    size = len(words)
    while at < size:
        word = words[at]
        if word == "+":
            key = words[at + 1]
            if key == "USE":
                net["use"] = words[at + 2]
            elif key == "NONDEFAULTRULE":
                net["rule"] = words[at + 2]
            at += 1 if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD") else 2
            continue
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            layer = words[at + 1]
            at += 2
            previous = None
            while at < size:
                word = words[at]
                if word == "(":
                    x = words[at + 1]
                    y = words[at + 2]
                    x = previous[0] if x == "*" else float(x)
                    y = previous[1] if y == "*" else float(y)
                    if previous is not None:
                        net["length"][layer] = net["length"].get(layer, 0.0) + abs(x - previous[0]) + abs(y - previous[1])
                        if "segments" in net:
                            net["segments"].append((layer, previous[0], previous[1], x, y))
                    elif "segments" in net:
                        net["segments"].append((layer, x, y, x, y))
                    previous = (x, y)
                    at = words.index(")", at) + 1
                elif word == "RECT":
                    at = words.index(")", at) + 1
                elif word == "VIRTUAL":
                    previous = (float(words[at + 2]), float(words[at + 3]))
                    at = words.index(")", at) + 1
                elif word in ("TAPER",):
                    at += 1
                elif word in ("TAPERRULE", "STYLE", "MASK"):
                    at += 2
                elif word in ("NEW", "+", ";"):
                    break
                elif word in ORIENTATIONS:
                    at += 1
                else:
                    if word not in vias:
                        raise ValueError(f"unknown via {word} on net {net['name']}")
                    lower, cut, upper, count = vias[word]
                    net["cuts"][cut] = net["cuts"].get(cut, 0) + 1.0 / count
                    if "segments" in net:
                        net["vias"].append((cut, lower, upper, previous[0], previous[1], count))
                    layer = upper if layer == lower else lower
                    at += 1
            continue
        at += 1


def statements(handle, end):
    """The statements of a DEF section, each as one string, up to its END line."""
    statement = []
    for line in handle:
        if line.startswith(end):
            if statement:
                yield " ".join(statement)
            return
        text = line.strip()
        if text.startswith("- ") and statement:
            yield " ".join(statement)
            statement = []
        statement.append(text)
    raise ValueError(f"the DEF ends before {end}")


def read_def(path, lef_vias, cuts, geometry=False):
    """{net name: {use, rule, length {layer: um}, cuts {cut layer: vias}, pins}} of the routed nets.

    With geometry, each net also keeps its segments, vias and connections in
    DEF units, and the result carries the components and the ports."""
    nets = {}
    units = 1000.0
    vias = dict(lef_vias)
    components, ports = {}, {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("VIAS "):
                vias.update(read_def_vias(handle, cuts))
            elif line.startswith("COMPONENTS ") and geometry:
                for text in statements(handle, "END COMPONENTS"):
                    words = text.replace("(", " ( ").replace(")", " ) ").split()
                    at = next(index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER"))
                    components[words[1]] = (words[2], int(words[at + 2]), int(words[at + 3]), words[at + 5])
            elif line.startswith("PINS ") and geometry:
                for text in statements(handle, "END PINS"):
                    add_port(text, ports)
            elif line.startswith("NETS "):
                for text in statements(handle, "END NETS"):
                    add_net(text, vias, nets, geometry)
                break
        else:
            raise ValueError(f"{path} has no NETS section")
    for net in nets.values():
        net["length"] = {layer: value / units for layer, value in net["length"].items()}
    if geometry:
        return nets, {"units": units, "components": components, "ports": ports}
    return nets


def add_port(text, ports):
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    name = words[1]
    direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INOUT"
    if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
        return
    shapes = []
    at = 0
    while "LAYER" in words[at:]:
        at = words.index("LAYER", at)
        layer = words[at + 1]
        box = [int(words[at + index]) for index in (3, 4, 7, 8)]
        shapes.append((layer, box))
        at += 9
    place = next(index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER"))
    x, y, orient = int(words[place + 2]), int(words[place + 3]), words[place + 5]
    placed = []
    for layer, (x1, y1, x2, y2) in shapes:
        corners = [rotate(orient, x1, y1), rotate(orient, x2, y2)]
        placed.append((layer, x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                       x + max(c[0] for c in corners), y + max(c[1] for c in corners)))
    ports[name.replace("\\", "")] = (direction, placed)


def rotate(orient, x, y):
    """A point of a port turned by a DEF orientation about its origin."""
    return {"N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
            "FN": (-x, y), "FS": (x, -y), "FE": (-y, -x), "FW": (y, x)}[orient]


def add_net(text, vias, nets, geometry=False):
    text = text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ")
    words = text.split()
    name = words[1].replace("\\", "")
    head = text.split("+", 1)[0]
    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    net = {"name": name, "use": "SIGNAL", "rule": "", "length": {}, "cuts": {}, "pins": len(connections)}
    if geometry:
        net.update(segments=[], vias=[], connections=connections, def_name=words[1])
    walk_net(words[2:], vias, net)
    nets[name] = net


# ============================================================================
# Extracted parasitics from SPEF
# ============================================================================
def read_spef(path):
    """{net name: (total C in pF, coupling C in pF, summed R in ohm)} as written."""
    names = {}
    nets = {}
    c_unit = r_unit = None
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                words = line.split()
                c_unit = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
            elif line.startswith("*R_UNIT"):
                words = line.split()
                r_unit = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                words = line.split()
                net = [names.get(words[1], words[1]).replace("\\", ""), float(words[2]), 0.0, 0.0]
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                nets[net[0]] = (net[1] * c_unit, net[2] * c_unit, net[3] * r_unit)
                section = None
            elif section == "map" and line.startswith("*"):
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = words[1]
                else:
                    section = None
            elif section == "cap":
                words = line.split()
                if len(words) == 4:
                    net[2] += float(words[3])
            elif section == "res":
                words = line.split()
                if len(words) >= 4:
                    net[3] += float(words[3])
    if c_unit is None or r_unit is None or not nets:
        raise ValueError(f"{path} has no units or no nets")
    return nets


# ============================================================================
# Fit
# ============================================================================
def nnls(matrix, target):
    """Least squares with every coefficient at or above zero (Lawson and Hanson)."""
    scale = numpy.sqrt((matrix ** 2).sum(axis=0))
    scale[scale == 0] = 1.0
    columns = matrix / scale
    size = columns.shape[1]
    active = numpy.zeros(size, bool)
    solution = numpy.zeros(size)
    gradient = columns.T @ (target - columns @ solution)
    for _ in range(10 * size):
        free = ~active & (gradient > 1e-12 * numpy.abs(gradient).max())
        if not free.any():
            break
        active[numpy.argmax(numpy.where(free, gradient, -numpy.inf))] = True
        while True:
            trial = numpy.zeros(size)
            trial[active] = numpy.linalg.lstsq(columns[:, active], target, rcond=None)[0]
            if (trial[active] > 0).all():
                solution = trial
                break
            falling = active & (trial <= 0)
            step = numpy.min(solution[falling] / (solution[falling] - trial[falling]))
            solution = solution + step * (trial - solution)
            active &= solution > 0
            solution[~active] = 0.0
        gradient = columns.T @ (target - columns @ solution)
    return solution / scale


def design_matrix(nets, layers, cuts):
    lengths = numpy.array([[net["length"].get(layer, 0.0) for layer in layers] for net in nets])
    counts = numpy.array([[net["cuts"].get(cut, 0) for cut in cuts] for net in nets], dtype=float)
    return lengths, counts


def neighbour_matrix(nets, layers):
    """Per net and layer, the um beside another net one track and two tracks away."""
    one = numpy.array([[net["coupled"].get(layer, (0.0, 0.0))[0] for layer in layers] for net in nets])
    two = numpy.array([[net["coupled"].get(layer, (0.0, 0.0))[1] for layer in layers] for net in nets])
    return one, two


def matched_nets(wires, extracted):
    """Routed signal and clock nets that extraction annotated, and counts of those left out."""
    kept, left = [], {"supply": 0, "no routed wire": 0, "not in the SPEF": 0}
    for name, net in wires.items():
        if net["use"] in ("POWER", "GROUND"):
            left["supply"] += 1
        elif not net["length"] and not net["cuts"]:
            left["no routed wire"] += 1
        elif name not in extracted:
            left["not in the SPEF"] += 1
        else:
            kept.append(dict(net, extracted=extracted[name]))
    return kept, left


def fit(nets, layers, cuts, capacitance_scale):
    """Per-layer R (kohm/um), C to ground and to a neighbour (pF/um) and per-cut R (kohm).

    A layer's capacitance is its C at the mean neighbour run of all fitted
    nets, which is what a single value per layer must stand for."""
    lengths, counts = design_matrix(nets, layers, cuts)
    one, two = neighbour_matrix(nets, layers)
    capacitance = numpy.array([net["extracted"][0] for net in nets]) * capacitance_scale
    resistance = numpy.array([net["extracted"][2] for net in nets]) / 1e3

    # Capacitance
    columns = numpy.hstack([lengths, one, two])
    present = columns.sum(axis=0) > 0
    per_um = numpy.zeros(columns.shape[1])
    per_um[present] = nnls(columns[:, present], capacitance)
    ground, coupling, coupling_two = per_um.reshape(3, len(layers))
    total_length = lengths.sum(axis=0)
    used = total_length > 0
    beside_one = one.sum(axis=0) / numpy.where(used, total_length, 1.0)
    beside_two = two.sum(axis=0) / numpy.where(used, total_length, 1.0)
    mean = ground + coupling * beside_one + coupling_two * beside_two

    # Resistance
    columns = numpy.hstack([lengths, counts])
    present = columns.sum(axis=0) > 0
    ohms = numpy.zeros(columns.shape[1])
    ohms[present] = nnls(columns[:, present], resistance)

    return {
        "layers": {layer: {"resistance": float(ohms[index]),
                           "capacitance": float(mean[index]),
                           "ground": float(ground[index]),
                           "coupling": float(coupling[index]),
                           "coupling_two_tracks": float(coupling_two[index]),
                           "beside_per_um": {"one_track": round(float(beside_one[index]), 4),
                                             "two_tracks": round(float(beside_two[index]), 4)}}
                   for index, layer in enumerate(layers) if used[index]},
        "vias": {cut: {"resistance": float(ohms[len(layers) + index])}
                 for index, cut in enumerate(cuts) if present[len(layers) + index]},
    }


def wire_average(nets, table, layers, cuts, use):
    """Length-weighted R and C per um of one use, for estimates that know no layers.

    Such an estimate has no vias either. Their resistance is added at the
    rate of the nets over LONG_NET_UM, because nearly all vias sit at the
    pins of short nets, where they cost no delay, and spread over all wire
    they would make a long net's resistance several times too high."""
    chosen = [net for net in nets if net["use"] == use]
    length = {layer: sum(net["length"].get(layer, 0.0) for net in chosen) for layer in layers}
    total = sum(length.values())
    if total <= 0:
        raise ValueError(f"no routed {use} net")
    long = [net for net in chosen if sum(net["length"].values()) > LONG_NET_UM] or chosen
    long_length = sum(sum(net["length"].values()) for net in long)
    long_cuts = {cut: sum(net["cuts"].get(cut, 0) for net in long) for cut in cuts}
    resistance = sum(table["layers"][layer]["resistance"] * value for layer, value in length.items()) / total
    resistance += sum(table["vias"][cut]["resistance"] * value for cut, value in long_cuts.items()) / long_length
    capacitance = sum(estimate(net, table)[0] for net in chosen) / total
    return {"resistance": resistance, "capacitance": capacitance,
            "length_um": {layer: round(value, 1) for layer, value in length.items() if value},
            "vias_per_um_over_long_nets": {cut: round(value / long_length, 5) for cut, value in long_cuts.items() if value}}


def estimate(net, table):
    """(C in pF, R in ohm) of one net from its routed wires and a table.

    A table with neighbour coefficients needs the net's neighbour run."""
    capacitance = 0.0
    for layer, value in net["length"].items():
        values = table["layers"].get(layer, {})
        if "ground" in values:
            one, two = net["coupled"].get(layer, (0.0, 0.0))
            capacitance += values["ground"] * value + values["coupling"] * one + values["coupling_two_tracks"] * two
        else:
            capacitance += values.get("capacitance", 0.0) * value
    resistance = sum(table["layers"].get(layer, {}).get("resistance", 0.0) * value
                     for layer, value in net["length"].items())
    resistance += sum(table["vias"].get(cut, {}).get("resistance", 0.0) * value for cut, value in net["cuts"].items())
    return capacitance, resistance * 1e3


def read_set_rc(path):
    """The layer and via values of a set-RC Tcl file, as a table."""
    table = {"layers": {}, "vias": {}}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] != ["set_layer_rc"]:
            continue
        options = dict(zip(words[1::2], words[2::2]))
        if "-layer" in options:
            table["layers"][options["-layer"]] = {"resistance": float(options.get("-resistance", 0)),
                                                  "capacitance": float(options.get("-capacitance", 0))}
        elif "-via" in options:
            table["vias"][options["-via"]] = {"resistance": float(options.get("-resistance", 0))}
    return table


# ============================================================================
# Main
# ============================================================================
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    try:
        head = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--short", "HEAD"],
                              capture_output=True, text=True, check=True).stdout.strip()
        dirty = subprocess.run(["git", "-C", str(ROOT), "status", "--porcelain"],
                               capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return head + ("+changes" if dirty else "")


def load(args):
    routing, cuts, lef_vias = read_tech_lef(args.tech_lef)
    wires, layout = read_def(args.def_file, lef_vias, cuts, geometry=True)
    tracks, supply = rc_neighbours.read_layout_extras(args.def_file, routing)
    rc_neighbours.neighbour_runs(list(wires.values()), tracks, supply, layout["units"])
    extracted = read_spef(args.spef)
    nets, left = matched_nets(wires, extracted)
    if not nets:
        raise ValueError("no routed net is in both the DEF and the SPEF")
    layers = [layer for layer in routing if any(net["length"].get(layer) for net in nets)]
    used_cuts = [cut for cut in cuts if any(net["cuts"].get(cut) for net in nets)]
    return nets, left, layers, used_cuts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="routed layout")
    parser.add_argument("--spef", required=True, type=Path, help="its extraction on the kit's nominal rules")
    parser.add_argument("--tech-lef", required=True, type=Path)
    parser.add_argument("--rules", required=True, help="extraction rules the SPEF was made with")
    parser.add_argument("--out", type=Path, default=TABLE)
    args = parser.parse_args()

    try:
        nets, left, layers, cuts = load(args)
    except (OSError, ValueError, StopIteration) as error:
        sys.exit(f"rc_fit: {error}")

    table = fit(nets, layers, cuts, SLOW_CAPACITANCE_SCALE)
    table["signal"] = wire_average(nets, table, layers, cuts, "SIGNAL")
    table["clock"] = wire_average(nets, table, layers, cuts, "CLOCK")
    record = {
        "generator": "scripts/rc_fit.py",
        "run": {
            "def": str(args.def_file.resolve()),
            "def_sha256": sha256(args.def_file),
            "spef": str(args.spef.resolve()),
            "rules": args.rules,
            "commit": commit(),
            "written": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC"),
        },
        "corner": "slow",
        "capacitance_scale": SLOW_CAPACITANCE_SCALE,
        "units": {"resistance": "kohm/um", "capacitance": "pF/um", "ground": "pF/um",
                  "coupling": "pF per um beside a neighbour, each side", "via_resistance": "kohm per cut"},
        "nets_fitted": len(nets),
        "nets_left_out": left,
        **table,
    }
    args.out.write_text(json.dumps(record, indent=2) + "\n")
    print(f"rc_fit: {len(nets)} nets fitted, table in {args.out}")
    for layer, values in table["layers"].items():
        print(f"  {layer:10s} R {values['resistance']:.4e} kohm/um  C {values['capacitance']:.4e} pF/um  "
              f"ground {values['ground']:.4e}  coupling {values['coupling']:.4e} {values['coupling_two_tracks']:.4e}")
    for cut, values in table["vias"].items():
        print(f"  {cut:10s} R {values['resistance']:.4e} kohm")
    for use in ("signal", "clock"):
        print(f"  {use:10s} R {table[use]['resistance']:.4e} kohm/um  C {table[use]['capacitance']:.4e} pF/um")


if __name__ == "__main__":
    main()
