"""Ground and coupling capacitance per um of each victim in the SPEF of scripts/trunk_spacing_rc.tcl."""

import pathlib
import sys

from spef_nets import read_nets

spef_path = pathlib.Path(sys.argv[1])
groups_path = pathlib.Path(sys.argv[2])


# TABLE
nets = read_nets(spef_path)
header = (
    f"{'layer':5} {'space':>9} {'space um':>8} {'R ohm/um':>9} {'Cgnd fF/um':>10} "
    f"{'Ccpl fF/um':>10} {'Ctot fF/um':>10} {'Ccpl/1x':>8} {'Ctot/1x':>8}"
)
lines = [header, "-" * len(header)]
reference = {}
for row in groups_path.read_text().splitlines():
    net_name, layer, multiple, width, space, length = row.split()
    multiple = int(multiple)
    length = float(length)
    net = nets[net_name]
    ground = net["ground"] * 1000.0 / length
    coupling = net["coupling"] * 1000.0 / length
    total = ground + coupling
    if multiple == 1:
        reference[layer] = (coupling, total)
    label = "isolated" if multiple == 0 else f"{multiple}x min"
    ratios = ("", "")
    if layer in reference and multiple > 0:
        ratios = (f"{coupling / reference[layer][0]:.3f}", f"{total / reference[layer][1]:.3f}")
    lines.append(
        f"{layer:5} {label:>9} {float(space):8.3f} {net['res'] / length:9.3f} {ground:10.4f} "
        f"{coupling:10.4f} {total:10.4f} {ratios[0]:>8} {ratios[1]:>8}"
    )
sys.stdout.write("\n".join(lines) + "\n")
