"""Resistance and capacitance of each wire in the SPEF of scripts/wide_wire_rc.tcl."""

import pathlib
import sys

from spef_nets import read_nets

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
