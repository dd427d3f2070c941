"""Routed length by layer and same-layer neighbours of the top's clock trunk nets."""

import bisect
import os
import re
import sys

import odb

design_path = os.environ["TRUNK_DB"]
report_path = os.environ["TRUNK_LAYOUT_REPORT"]
trunk_pattern = re.compile(r"^(clk_core|clk_core_local\S*|clk_trunk_\S+_net\d*)$")
neighbour_layers = ("M6", "M7")
reach_um = 0.288  # the rules' widest spacing entry

db = odb.dbDatabase.create()
odb.read_db(db, design_path)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
reach = round(reach_um * dbu)


# WIRE SHAPES
def net_shapes(net):
    wire = net.getWire()
    if wire is None:
        return []
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        piece = odb.dbWirePathShape()
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                shapes.append(("via", shape.getTechVia().getName() if shape.getTechVia() else "via", None))
                continue
            shapes.append(("wire", shape.getTechLayer().getName(), shape.getBox()))
    return shapes


trunk_nets = sorted((net for net in block.getNets() if trunk_pattern.match(net.getName())),
                    key=lambda net: net.getName())

# Every wire and supply shape on the trunk layers, as (low, high, start, end)
# across and along the layer's preferred direction
others = {name: [] for name in neighbour_layers}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                layer = box.getTechLayer().getName()
                if layer in others:
                    others[layer].append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), net.getName(), "supply"))
        continue
    for kind, layer, box in net_shapes(net):
        if kind == "wire" and layer in others:
            others[layer].append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), net.getName(), "signal"))

horizontal = {name: tech.findLayer(name).getDirection() == "HORIZONTAL" for name in neighbour_layers}


def oriented(layer, x0, y0, x1, y1):
    if horizontal[layer]:
        return y0, y1, x0, x1
    return x0, x1, y0, y1


index = {}
for layer, rects in others.items():
    items = [oriented(layer, *rect[:4]) + rect[4:] for rect in rects]
    by_low = sorted(items, key=lambda item: item[0])
    by_high = sorted(items, key=lambda item: item[1])
    index[layer] = (by_low, [item[0] for item in by_low], by_high, [item[1] for item in by_high])


def union_length(intervals):
    total = 0
    end = None
    for start, stop in sorted(intervals):
        if end is None or start > end:
            total += stop - start
            end = stop
        elif stop > end:
            total += stop - end
            end = stop
    return total


def intersect(first, second):
    result = []
    for a0, a1 in first:
        for b0, b1 in second:
            lo, hi = max(a0, b0), min(a1, b1)
            if hi > lo:
                result.append((lo, hi))
    return result


# Spacing classes by edge distance: adjacent track (space 0.032), the one
# beyond it (0.096), and anything further out within the rules' reach
classes = (("1x", 0, round(0.040 * dbu)), ("3x", round(0.040 * dbu) + 1, round(0.104 * dbu)),
           ("far", round(0.104 * dbu) + 1, reach))

lines = []
summary = {}
for net in trunk_nets:
    shapes = net_shapes(net)
    lengths = {}
    vias = 0
    coverage = {}
    neighbours = {}
    run_total = 0
    for kind, layer, box in shapes:
        if kind == "via":
            vias += 1
            continue
        long_side = max(box.dx(), box.dy())
        short_side = min(box.dx(), box.dy())
        lengths[layer] = lengths.get(layer, 0) + long_side - short_side
        if layer not in index:
            continue
        low, high, start, end = oriented(layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())
        if (end - start) <= (high - low):
            continue
        run_total += end - start - (high - low)
        by_low, lows, by_high, highs = index[layer]
        sides = {"low": [], "high": []}
        for item in by_low[bisect.bisect_left(lows, high):bisect.bisect_right(lows, high + reach)]:
            sides["high"].append((item[0] - high, item))
        for item in by_high[bisect.bisect_left(highs, low - reach):bisect.bisect_right(highs, low)]:
            sides["low"].append((low - item[1], item))
        for side, found in sides.items():
            for space, item in found:
                if item[4] == net.getName():
                    continue
                lo, hi = max(start, item[2]), min(end, item[3])
                if hi <= lo:
                    continue
                for label, smallest, largest in classes:
                    if smallest <= space <= largest:
                        coverage.setdefault((label, side), []).append((lo, hi, layer, low))
                        key = (item[4], item[5], label)
                        neighbours[key] = neighbours.get(key, 0) + hi - lo

    # Coverage is merged per shape line (layer and position across)
    def covered(label, side):
        groups = {}
        for lo, hi, layer, across in coverage.get((label, side), []):
            groups.setdefault((layer, across), []).append((lo, hi))
        return groups

    one_side = 0
    both_sides = 0
    low_groups = covered("1x", "low")
    high_groups = covered("1x", "high")
    for key in set(low_groups) | set(high_groups):
        low_list = low_groups.get(key, [])
        high_list = high_groups.get(key, [])
        one_side += union_length(low_list + high_list)
        both_sides += union_length(intersect(low_list, high_list))
    total = sum(lengths.values())
    summary[net.getName()] = (total, lengths, run_total, one_side, both_sides)
    lines.append(f"{net.getName()}: routed {total / dbu:.1f} um, {vias} vias, wire.getLength {net.getWire().getLength() / dbu if net.getWire() else 0:.1f} um")
    lines.append("  by layer: " + ", ".join(f"{layer} {length / dbu:.1f}" for layer, length in sorted(lengths.items())))
    if run_total:
        lines.append(f"  M6/M7 preferred-direction run {run_total / dbu:.1f} um, adjacent-track neighbour on one side or more "
                     f"{one_side / dbu:.1f} um ({100.0 * one_side / run_total:.0f}%), on both sides {both_sides / dbu:.1f} um "
                     f"({100.0 * both_sides / run_total:.0f}%)")
    ranked = sorted(neighbours.items(), key=lambda item: -item[1])[:8]
    for (name, kind, label), length in ranked:
        lines.append(f"    beside {name} ({kind}, {label}) for {length / dbu:.1f} um")

with open(report_path, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
