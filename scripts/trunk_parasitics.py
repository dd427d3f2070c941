"""R, ground C and coupling C of the top's clock trunk nets in a SPEF, with their largest couplings."""

import re
import sys

from spef_nets import read_nets

spef_path = sys.argv[1]
trunk_pattern = re.compile(r"^(clk_core|clk_core_local\S*|clk_trunk_\S+_net\d*)$")


# TABLE
nets = read_nets(spef_path, keep=trunk_pattern.match)
header = f"{'net':28} {'R ohm':>8} {'Cgnd fF':>8} {'Ccpl fF':>8} {'Ctot fF':>8} {'cpl %':>6}  largest couplings (fF)"
print(header)
print("-" * len(header))
for name in sorted(nets):
    net = nets[name]
    ground = net["ground"] * 1000.0
    coupling = net["coupling"] * 1000.0
    total = ground + coupling
    ranked = sorted(net["partners"].items(), key=lambda item: -item[1])[:3]
    partners = ", ".join(f"{other} {value * 1000.0:.1f}" for other, value in ranked)
    share = 100.0 * coupling / total if total else 0.0
    print(f"{name:28} {net['res']:8.1f} {ground:8.2f} {coupling:8.2f} {total:8.2f} {share:6.1f}  {partners}")
