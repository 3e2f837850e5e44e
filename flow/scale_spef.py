import sys

# Capacitances scale by the factor, and resistances are copied. The port nets are left out: their extraction
# counts the pad cells' own metal (1.5 pF on each), which sign-off does not, so without them the timer takes the
# pins' loads alone, as sign-off does.
source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
section = None
block = []
with open(source) as lines, open(target, "w") as out:
    for line in lines:
        fields = line.split()
        if fields and fields[0] == "*D_NET":
            block = []
        if fields and fields[0].startswith("*"):
            section = fields[0]
            if section == "*D_NET" and len(fields) == 3:
                line = f"*D_NET {fields[1]} {float(fields[2]) * factor:g}\n"
        elif section == "*CAP" and len(fields) in (3, 4):
            line = " ".join(fields[:-1] + [f"{float(fields[-1]) * factor:g}"]) + "\n"
        if section is not None and (block or (fields and fields[0] == "*D_NET")):
            block.append(line)
            if fields and fields[0] == "*END":
                if not any(entry.startswith("*P ") for entry in block):
                    out.writelines(block)
                block = []
            continue
        out.write(line)
