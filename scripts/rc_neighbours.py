# ----------------------------------------------------------------------------
# rc_neighbours.py    Same-layer neighbour run of routed wires
# ----------------------------------------------------------------------------
"""Measures, for every routed wire segment, the length that runs beside a
wire of another net one track and two tracks away on the same layer, on
either side. The tracks are the DEF's, and supply wires count as neighbours."""

import numpy

# Track, position and net fields packed into one int64 sort key
POSITION_BITS = 23
TRACK_BITS    = 14

HORIZONTAL = 0
VERTICAL   = 1


# ============================================================================
# Tracks and supply wires from DEF
# ============================================================================
def read_layout_extras(path, layers):
    """({(layer, orientation): (offset, step)}, [(layer, x1, y1, x2, y2, width)]) in DEF units.

    A HORIZONTAL wire runs on the Y tracks of its layer, a VERTICAL one on
    the X tracks."""
    tracks, supply = {}, []
    with open(path) as handle:
        for line in handle:
            if line.startswith("TRACKS "):
                words = line.split()
                layer = words[words.index("LAYER") + 1]
                orientation = VERTICAL if words[1] == "X" else HORIZONTAL
                tracks[(layer, orientation)] = (int(words[2]), int(words[6]))
            elif line.startswith("SPECIALNETS "):
                supply = read_supply_wires(handle, layers)
            elif line.startswith("NETS "):
                break
    missing = [layer for layer in layers if (layer, HORIZONTAL) not in tracks or (layer, VERTICAL) not in tracks]
    if missing:
        raise ValueError(f"{path} has no TRACKS for {', '.join(missing)}")
    return tracks, supply


def read_supply_wires(handle, layers):
    wires = []
    for line in handle:
        if line.startswith("END SPECIALNETS"):
            return wires
        words = line.replace("(", " ( ").replace(")", " ) ").split()
        if len(words) < 3 or words[0] not in ("+", "NEW") or words[-1] == "+":
            continue
        if words[0] == "+":
            words = words[1:]
        if words[0] not in ("ROUTED", "FIXED", "COVER", "NEW") or words[1] not in layers:
            continue
        width = int(words[2])
        points = []
        at = 3
        while "(" in words[at:]:
            at = words.index("(", at)
            x = points[-1][0] if words[at + 1] == "*" else int(words[at + 1])
            y = points[-1][1] if words[at + 2] == "*" else int(words[at + 2])
            points.append((x, y))
            at += 3
        if width > 0 and len(points) >= 2:
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                wires.append((words[1], x1, y1, x2, y2, width))
    raise ValueError("the DEF ends before END SPECIALNETS")


# ============================================================================
# Interval sweep
# ============================================================================
def merged(keys_low, keys_high):
    """Union of intervals given as sort keys, as sorted disjoint (low, high, lengths before)."""
    order = numpy.argsort(keys_low, kind="stable")
    low, high = keys_low[order], keys_high[order]
    reach = numpy.maximum.accumulate(high)
    starts = numpy.ones(len(low), bool)
    starts[1:] = low[1:] > reach[:-1]
    ends = numpy.append(starts[1:], True)
    union_low, union_high = low[starts], reach[ends]
    before = numpy.concatenate(([0], numpy.cumsum(union_high - union_low)[:-1]))
    return union_low, union_high, before


def covered(union, keys):
    """Length of the union below each key."""
    low, high, before = union
    if len(low) == 0:
        return numpy.zeros(len(keys), numpy.int64)
    at = numpy.searchsorted(low, keys, side="right") - 1
    inside = at >= 0
    at = numpy.maximum(at, 0)
    part = numpy.clip(keys - low[at], 0, high[at] - low[at])
    return numpy.where(inside, before[at] + part, 0)


def overlap(union, track_keys, low, high):
    """Length of the union between low and high on each given track."""
    return covered(union, track_keys + high) - covered(union, track_keys + low)


# ============================================================================
# Neighbour run per segment
# ============================================================================
def neighbour_runs(nets, tracks, supply, units):
    """Adds to each net 'runs', per segment the um beside other nets one and
    two tracks away (both sides summed), and 'coupled', the same per layer.

    Nets need their DEF segments. A segment neither horizontal nor vertical,
    or of no length, has no run. A supply wire occupies every track whose
    centre line lies under it or within half a track of its edge."""
    net_index, segment_index, layer_name, orientation, track, low, high = [], [], [], [], [], [], []
    for index, net in enumerate(nets):
        for number, (layer, x1, y1, x2, y2) in enumerate(net["segments"]):
            if y1 == y2 and x1 != x2:
                direction, across, start, end = HORIZONTAL, y1, min(x1, x2), max(x1, x2)
            elif x1 == x2 and y1 != y2:
                direction, across, start, end = VERTICAL, x1, min(y1, y2), max(y1, y2)
            else:
                continue
            net_index.append(index)
            segment_index.append(number)
            layer_name.append(layer)
            orientation.append(direction)
            track.append(across)
            low.append(start)
            high.append(end)
    net_index = numpy.array(net_index, numpy.int64)
    segment_index = numpy.array(segment_index, numpy.int64)
    layer_name = numpy.array(layer_name)
    orientation = numpy.array(orientation)
    track = numpy.array(track, numpy.float64)
    low = numpy.array(low, numpy.int64)
    high = numpy.array(high, numpy.int64)
    if len(low) and high.max() >= 1 << POSITION_BITS:
        raise ValueError("the layout is too large for the neighbour sweep's keys")

    one = numpy.zeros(len(low))
    two = numpy.zeros(len(low))
    for (layer, direction), (offset, step) in tracks.items():
        chosen = (layer_name == layer) & (orientation == direction)
        if not chosen.any():
            continue
        rows = numpy.nonzero(chosen)[0]
        on_track = numpy.rint((track[rows] - offset) / step).astype(numpy.int64) + 2
        if on_track.min() < 0 or on_track.max() >= (1 << TRACK_BITS) - 2:
            raise ValueError(f"{layer} wires lie outside its tracks")
        owner = net_index[rows]

        # Occupied tracks, all nets and supply
        wide_track, wide_low, wide_high = supply_tracks(supply, layer, direction, offset, step)
        all_track = numpy.concatenate((on_track, wide_track))
        all_low = numpy.concatenate((low[rows], wide_low))
        all_high = numpy.concatenate((high[rows], wide_high))
        everyone = merged(all_track << POSITION_BITS | all_low, all_track << POSITION_BITS | all_high)

        # Occupied tracks of the segment's own net
        own_key = (owner << TRACK_BITS | on_track) << POSITION_BITS
        own = merged(own_key | low[rows], own_key | high[rows])

        for distance, total in ((1, one), (2, two)):
            for side in (-distance, distance):
                beside = on_track + side
                everyone_run = overlap(everyone, beside << POSITION_BITS, low[rows], high[rows])
                own_run = overlap(own, (owner << TRACK_BITS | beside) << POSITION_BITS, low[rows], high[rows])
                total[rows] += everyone_run - own_run

    for net in nets:
        net["runs"] = [(0.0, 0.0)] * len(net["segments"])
        net["coupled"] = {}
    for index, number, layer, first, second in zip(net_index.tolist(), segment_index.tolist(), layer_name.tolist(),
                                                   (one / units).tolist(), (two / units).tolist()):
        net = nets[index]
        net["runs"][number] = (first, second)
        sums = net["coupled"].setdefault(layer, [0.0, 0.0])
        sums[0] += first
        sums[1] += second


def supply_tracks(supply, layer, direction, offset, step):
    """(track, low, high) arrays of the supply wires of one layer and direction."""
    found_track, found_low, found_high = [], [], []
    for name, x1, y1, x2, y2, width in supply:
        if name != layer:
            continue
        if direction == HORIZONTAL and y1 == y2 and x1 != x2:
            across, start, end = y1, min(x1, x2), max(x1, x2)
        elif direction == VERTICAL and x1 == x2 and y1 != y2:
            across, start, end = x1, min(y1, y2), max(y1, y2)
        else:
            continue
        reach = width / 2 + step / 2
        first = int(numpy.ceil((across - reach - offset) / step))
        last = int(numpy.floor((across + reach - offset) / step))
        for number in range(max(first, 0), last + 1):
            found_track.append(number + 2)
            found_low.append(start)
            found_high.append(end)
    return (numpy.array(found_track, numpy.int64), numpy.array(found_low, numpy.int64),
            numpy.array(found_high, numpy.int64))
