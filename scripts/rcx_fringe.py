"""Coupling and fringe per um (fF/um, one side) at 1x, 2x and 3x spacing in every context table of M6 and M7 in the RCX rules."""

import re
import sys

rules_path = sys.argv[1]
spaces = (0.032, 0.064, 0.096)


def interpolate(table, space, column):
    for (d0, *v0), (d1, *v1) in zip(table, table[1:]):
        if d0 <= space <= d1:
            return v0[column] + (v1[column] - v0[column]) * (space - d0) / (d1 - d0)
    return table[-1][column + 1]


tables = {}
current = None
for line in open(rules_path):
    match = re.match(r"^Metal ([67]) (OVER \d+ UNDER \d+|OVER \d+|UNDER \d+|DIAGUNDER \d+)\s*$", line)
    if match:
        current = (f"M{match.group(1)}", match.group(2))
        tables[current] = []
        continue
    if line.startswith("END DIST") or line.startswith("Metal") or line.startswith("DIST"):
        if not line.startswith("DIST"):
            current = None if line.startswith("END") else current
        continue
    if current is not None:
        words = line.split()
        if len(words) == 4:
            tables[current].append(tuple(float(word) for word in words))

print(f"{'layer':5} {'context':18} {'cc 1x':>8} {'cc 2x/1x':>9} {'cc 3x/1x':>9} {'cc+fr 2x/1x':>12} {'cc+fr 3x/1x':>12}"
      f" {'fr rise 2x':>11} {'fr rise 3x':>11}")
for (layer, context), table in sorted(tables.items()):
    if context.startswith("DIAG") or len(table) < 2:
        continue
    coupling = [interpolate(table, space, 0) for space in spaces]
    fringe = [interpolate(table, space, 1) for space in spaces]
    total = [c + f for c, f in zip(coupling, fringe)]
    print(f"{layer:5} {context:18} {coupling[0] * 1e3:8.4f} {coupling[1] / coupling[0]:9.3f} {coupling[2] / coupling[0]:9.3f} "
          f"{total[1] / total[0]:12.3f} {total[2] / total[0]:12.3f} "
          f"{(fringe[1] - fringe[0]) * 1e3:11.4f} {(fringe[2] - fringe[0]) * 1e3:11.4f}")
