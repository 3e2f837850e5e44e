import sys

# Capacitances scale by the factor; resistances and the rest are copied.
source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
section = None
with open(source) as lines, open(target, "w") as out:
    for line in lines:
        fields = line.split()
        if fields and fields[0].startswith("*"):
            section = fields[0]
            if section == "*D_NET" and len(fields) == 3:
                line = f"*D_NET {fields[1]} {float(fields[2]) * factor:g}\n"
        elif section == "*CAP" and len(fields) in (3, 4):
            line = " ".join(fields[:-1] + [f"{float(fields[-1]) * factor:g}"]) + "\n"
        out.write(line)
