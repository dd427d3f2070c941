import sys

# Every resistance and capacitance of the slice ten times too large, as from
# an extraction in the wrong units
FACTOR = 10.0

source, target = sys.argv[1:3]
section = None
scaled = 0
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        fields = line.split()
        if fields and fields[0].startswith("*"):
            section = fields[0]
            if section == "*D_NET" and len(fields) == 3:
                fields[2] = f"{float(fields[2]) * FACTOR:.6g}"
                line = " ".join(fields) + "\n"
        elif section in ("*CAP", "*RES") and len(fields) >= 3:
            fields[-1] = f"{float(fields[-1]) * FACTOR:.6g}"
            line = " ".join(fields) + "\n"
            scaled += 1
        writer.write(line)

if scaled == 0:
    sys.exit(f"{source}: no resistance or capacitance found")
print(f"{target}: {scaled} values scaled by {FACTOR:g}")
