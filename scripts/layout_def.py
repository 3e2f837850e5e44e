import re

PHYSICAL_MASTER = re.compile(r"sg13g2_(fill|decap)_\d+$|sg13g2_antennanp$|sg13g2_Filler\d+$|sg13g2_Corner$|bondpad_")
DECAP_MASTER = re.compile(r"sg13g2_decap_\d+$")
FILL_MASTER = re.compile(r"sg13g2_fill_\d+$")


def read_lef_sizes(paths):
    """Returns {macro: (width, height)} in microns, and {site: (width, height)}."""
    macros, sites = {}, {}
    for path in paths:
        kind = name = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE") and not line.startswith(" "):
                kind, name = words[0], words[1]
            elif kind and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                size = (float(words[1]), float(words[3]))
                (macros if kind == "MACRO" else sites)[name] = size
                kind = None
    return macros, sites


def read_def(path):
    """Returns units per micron, rows [(site, x, y, count, step)] and components [(name, master, x, y, status)]."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise ValueError(f"{path}: no UNITS line")
    units = int(units.group(1))
    rows = [(site, int(x), int(y), int(count), int(step)) for site, x, y, count, step in re.findall(
        r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)]
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    components = []
    for entry in section.group(2).split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        match = re.match(r"- (\S+) (\S+)(?: .*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \))?", entry)
        if not match:
            raise ValueError(f"{path}: unreadable component '{entry[:80]}'")
        name, master, status, x, y = match.groups()
        components.append((name, master, int(x) if x else None, int(y) if y else None, status))
    if len(components) != int(section.group(1)):
        raise ValueError(f"{path}: {len(components)} components read, {section.group(1)} declared")
    return units, rows, components


def row_height(rows, sites):
    """Height of the row site, which every standard cell shares."""
    heights = {sites[site][1] for site, *_ in rows if site in sites}
    if len(heights) != 1:
        raise ValueError(f"rows use {len(heights)} site heights")
    return heights.pop()
