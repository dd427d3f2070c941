"""Resistance and capacitance of each wire in the SPEF of scripts/wide_wire_rc.tcl."""

import pathlib
import sys

spef_path = pathlib.Path(sys.argv[1])
wire_length = 200.0

cases = [
    ("m6_w0p032", "M6 0.032 isolated"),
    ("m6_w0p160", "M6 0.160 isolated"),
    ("m6_w0p288", "M6 0.288 isolated"),
    ("m7_w0p032", "M7 0.032 isolated"),
    ("m7_w0p160", "M7 0.160 isolated"),
    ("m7_w0p288", "M7 0.288 isolated"),
    ("m6_pair_victim", "M6 0.032, 0.064 space neighbour"),
    ("m6_wide_pair_victim", "M6 0.288, 0.064 space neighbour"),
]


# SPEF PARSING
def read_nets(path):
    names = {}
    nets = {}
    section = None
    current = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if section == "map" and words[0].startswith("*") and len(words) == 2:
            names[words[0]] = words[1]
            continue
        if words[0] == "*NAME_MAP":
            section = "map"
        elif words[0] == "*D_NET":
            current = {"ground": 0.0, "coupling": 0.0, "res": 0.0}
            nets[names.get(words[1], words[1])] = current
            section = None
        elif words[0] in ("*CAP", "*RES", "*CONN"):
            section = words[0]
        elif words[0] == "*END":
            section = None
            current = None
        elif current is not None and section == "*CAP":
            if len(words) == 3:
                current["ground"] += float(words[2])
            else:
                current["coupling"] += float(words[3])
        elif current is not None and section == "*RES":
            current["res"] += float(words[3])
    return nets


# TABLE
nets = read_nets(spef_path)
header = (
    f"{'case (width um)':34} {'R ohm':>8} {'R ohm/um':>9} "
    f"{'Cgnd fF':>8} {'Ccpl fF':>8} {'Ctot fF':>8} {'C fF/um':>8}"
)
lines = [header, "-" * len(header)]
for net_name, label in cases:
    net = nets[net_name]
    ground = net["ground"] * 1000.0
    coupling = net["coupling"] * 1000.0
    total = ground + coupling
    lines.append(
        f"{label:34} {net['res']:8.1f} {net['res'] / wire_length:9.3f} "
        f"{ground:8.3f} {coupling:8.3f} {total:8.3f} {total / wire_length:8.4f}"
    )
sys.stdout.write("\n".join(lines) + "\n")
