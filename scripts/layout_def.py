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


def read_lef_pins(paths):
    """Returns {macro: {pin: direction}}, with None for a pin that has no DIRECTION."""
    macros = {}
    for path in paths:
        macro = pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                macro, pin = words[1], None
                macros[macro] = {}
            elif macro is None:
                continue
            elif words[0] == "PIN" and len(words) >= 2:
                pin = words[1]
                macros[macro][pin] = None
            elif words[0] == "DIRECTION" and pin and len(words) >= 2:
                macros[macro][pin] = words[1]
            elif words[0] == "END" and len(words) >= 2 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) >= 2 and words[1] == macro:
                macro = pin = None
    return macros


NET_ENTRY = re.compile(r"\s*- (\S+)((?:\s+\(\s*\S+\s+\S+(?:\s+\+\s+SYNTHESIZED)?\s*\))*)\s*(?:\+|$)")
NET_CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)")


def read_def_nets(path):
    """Returns {net: [(component, pin)]} from the NETS section; a port shows as ("PIN", port)."""
    text = open(path).read()
    header = re.search(r"^NETS (\d+) ;", text, re.M)
    if not header:
        raise ValueError(f"{path}: no NETS section")
    end = re.compile(r"^END NETS", re.M).search(text, header.end())
    if not end:
        raise ValueError(f"{path}: no END NETS")

    # Routing never holds a semicolon, so each net ends at the first one.
    nets = {}
    for entry in text[header.end():end.start()].split(";"):
        if not entry.strip():
            continue
        match = NET_ENTRY.match(entry)
        if not match:
            raise ValueError(f"{path}: unreadable net '{' '.join(entry.split())[:80]}'")
        nets[match.group(1)] = NET_CONNECTION.findall(match.group(2))
    if len(nets) != int(header.group(1)):
        raise ValueError(f"{path}: {len(nets)} nets read, {header.group(1)} declared")
    return nets
