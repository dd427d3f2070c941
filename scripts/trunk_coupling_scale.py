"""Copy of a SPEF with the clock trunk nets' coupling capacitance scaled for a wider spacing."""

import re
import sys

from spef_nets import read_nets

spef_in, spef_out, spacing_table, layout_report, multiple = sys.argv[1:6]
fringe_rise = float(sys.argv[6]) / 1000.0 if len(sys.argv) > 6 else 0.0  # pF per um of side at 1x
trunk_pattern = re.compile(r"^(clk_core|clk_core_local\S*|clk_trunk_\S+_net\d*)$")

# COUPLING RATIO BY LAYER
# Coupling per um at the chosen spacing over that at the minimum spacing,
# from the victim-and-neighbours extraction
ratio = {}
for line in open(spacing_table):
    words = line.split()
    if len(words) == 10 and words[1] == f"{multiple}x":
        ratio[words[0]] = float(words[8])

# FACTOR BY NET
# Routed length on the trunk layers weights each layer's ratio. Coupling on
# other layers is small (stubs) and takes the same factor.
factors = {}
adjacent_sides = {}
for line in open(layout_report):
    match = re.match(r"^(\S+): routed", line)
    if match:
        name = match.group(1)
    match = re.match(r"^  by layer: (.*)$", line)
    if match:
        lengths = {layer: float(value) for layer, value in
                   (item.split() for item in match.group(1).split(", "))}
        weighted = sum(lengths.get(layer, 0.0) for layer in ratio)
        if weighted > 0:
            factors[name] = sum(lengths.get(layer, 0.0) * ratio[layer] for layer in ratio) / weighted
        else:
            factors[name] = 1.0
    match = re.search(r"neighbour on one side or more ([\d.]+) um .* on both sides ([\d.]+) um", line)
    if match:
        adjacent_sides[name] = float(match.group(1)) + float(match.group(2))

# NAME MAP
names = {}
with open(spef_in) as stream:
    section = None
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "*NAME_MAP":
            section = "map"
        elif section == "map":
            if words[0].startswith("*") and len(words) == 2 and words[0][1:].isdigit():
                names[words[0]] = words[1]
            elif words[0].startswith("*"):
                break

# GROUND RISE
# Optional: each side that loses its adjacent-track neighbour gains fringe to
# ground. The rise is spread over the net's ground caps by their values.
ground_factor = {}
if fringe_rise:
    for name, net in read_nets(spef_in, keep=trunk_pattern.match).items():
        if net["ground"] > 0:
            ground_factor[name] = 1.0 + adjacent_sides.get(name, 0.0) * fringe_rise / net["ground"]

trunk_ids = {}
for index, name in names.items():
    if trunk_pattern.match(name):
        if name not in factors:
            sys.exit(f"no layout lengths for trunk net {name}")
        trunk_ids[index] = factors[name]


def node_factor(node):
    return trunk_ids.get(node.split(":")[0])


# SCALED COPY
# Each coupling is listed under both of its nets and is scaled in both. The
# total on the D_NET line is adjusted by the change, so the section is held
# back until its end.
changed_nets = 0
changed_caps = 0
net_deltas = {}
with open(spef_in) as source, open(spef_out, "w") as target:
    held = None
    section = None
    delta = 0.0
    for line in source:
        words = line.split()
        if words and words[0] == "*D_NET":
            held = [line]
            delta = 0.0
            section = None
            continue
        if held is None:
            target.write(line)
            continue
        if words and words[0] in ("*CAP", "*RES", "*CONN", "*INDUC"):
            section = words[0]
        elif words and words[0] == "*END":
            header = held[0].split()
            if delta:
                changed_nets += 1
                net_deltas[names.get(header[1], header[1])] = delta
                held[0] = f"*D_NET {header[1]} {float(header[2]) + delta:.6g}\n"
            target.writelines(held)
            target.write(line)
            held = None
            continue
        elif section == "*CAP" and len(words) == 3 and ground_factor.get(names.get(held[0].split()[1])):
            old = float(words[2])
            new = old * ground_factor[names.get(held[0].split()[1])]
            delta += new - old
            line = f"{words[0]} {words[1]} {new:.6g}\n"
        elif section == "*CAP" and len(words) == 4:
            found = [factor for factor in (node_factor(words[1]), node_factor(words[2])) if factor is not None]
            if found:
                factor = sum(found) / len(found)
                old = float(words[3])
                new = old * factor
                delta += new - old
                changed_caps += 1
                line = f"{words[0]} {words[1]} {words[2]} {new:.6g}\n"
        held.append(line)

for name, factor in sorted(factors.items()):
    print(f"{name:28} factor {factor:.3f}  ground factor {ground_factor.get(name, 1.0):.3f}"
          f"  capacitance change {net_deltas.get(name, 0.0) * 1000.0:8.2f} fF")
print(f"{changed_caps} coupling entries scaled in {changed_nets} net sections")
