#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
import tomllib

# PLAN TARGETS
PLAN_UTILIZATION = 0.53
PLAN_UTILIZATION_TOLERANCE = 0.02
# The outline stays at what 53% gave release 1.0's netlist. Release 1.2's clock gates take the hold multiplexers
# out of the gated registers, which leaves its netlist near 48.6% of that outline.
RELEASE_UTILIZATION = 0.486
PLAN_KEEPOUT_SIDE = 350.0
PLAN_PAIR_CHANNEL_MIN = 70.0
PLAN_SCAN_CHAINS = 8
PLAN_SUPPLY_PADS = {
    "west": {"VDD": 1, "VSS": 1, "IOVDD": 1, "IOVSS": 1},
    "north": {"VDD": 1, "VSS": 1, "IOVDD": 1, "IOVSS": 1},
    "east": {"VDD": 2, "VSS": 2, "IOVDD": 1, "IOVSS": 1},
    "south": {"VDD": 2, "VSS": 2, "IOVDD": 1, "IOVSS": 1},
}
SUPPLY_MASTERS = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}
BANK_MASTER = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
GRID_LAYERS = {"Metal1", "Metal5", "TopMetal1", "TopMetal2"}
FILL_MASTER = re.compile(r"sg13g2_(fill|decap)_\d+$")
SCAN_OUT_PIN = "A1"                 # scan input of the multiplexer in cell_scan_out
PASS_THROUGH_MASTER = re.compile(r"sg13g2_(buf|dlygate)\w*$")
# Repair may carry a scan path through a pair of inverters; a chain that reaches a scan input inverted is broken.
INVERTER_MASTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE_MASTER = re.compile(r"sg13g2_s?lgcp_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c"}


class Report:
    def __init__(self, verbose=True):
        self.passed = []
        self.failed = []
        self.verbose = verbose

    def check(self, key, ok, detail):
        (self.passed if ok else self.failed).append((key, detail))
        if self.verbose:
            print(f"{'PASS' if ok else 'FAIL'} {key}: {detail}")

    def fail(self, key, detail):
        self.check(key, False, detail)

    def summary(self):
        print(f"{len(self.passed)} passed, {len(self.failed)} failed")
        return 0 if not self.failed else 1


# SETTINGS
def read_settings(path):
    """Reads the plain 'set name value' and 'set name(key) {list}' lines of a Tcl settings file."""
    text = open(path).read()
    text = re.sub(r"#[^\n]*", "", text)
    settings = {}
    for match in re.finditer(r"^\s*set\s+(\w+)(?:\((\w+)\))?\s+(\{[^}]*\}|\S+)", text, re.M):
        name, key, value = match.groups()
        value = value.strip("{}").split() if value.startswith("{") else value
        if key:
            settings.setdefault(name, {})[key] = value
        else:
            settings[name] = value
    return settings


# LEF
def read_lef_sizes(paths):
    """Returns {macro: (width, height, pin_edge)}; pin_edge is the edge that holds the signal pins."""
    macros = {}
    for path in paths:
        name = None
        pins_y = []
        height = width = 0.0
        in_pin = False
        pin_use = "SIGNAL"
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, pins_y, in_pin = words[1], [], False
            elif name and words[0] == "SIZE":
                width, height = float(words[1]), float(words[3])
            elif name and words[0] == "PIN":
                in_pin, pin_use = True, "SIGNAL"
            elif in_pin and words[0] == "USE":
                pin_use = words[1]
            elif in_pin and words[0] == "RECT" and pin_use == "SIGNAL":
                pins_y.append((float(words[2]) + float(words[4])) / 2)
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                edge = None
                if pins_y and height:
                    if max(pins_y) < height / 2:
                        edge = "bottom"
                    elif min(pins_y) > height / 2:
                        edge = "top"
                macros[name] = (width, height, edge)
                name = None
            elif in_pin and words[0] == "END":
                in_pin = False
    return macros


def kit_lefs():
    """The views that the layout reads: the flow platform's copy where it has one, else the kit's."""
    root = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    paths = [os.path.join(root, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
             os.path.join(root, "sg13g2_io", "lef", "sg13g2_io.lef")]
    paths += sorted(glob.glob(os.path.join(root, "sg13g2_sram", "lef", "RM_IHPSG13_*.lef")))
    paths = [os.path.join(platform, os.path.basename(path)) if os.path.exists(os.path.join(platform, os.path.basename(path)))
             else path for path in paths]
    paths.append(os.path.join(platform, "bondpad_70x70.lef"))
    missing = [path for path in paths if not os.path.exists(path)]
    if missing:
        raise FileNotFoundError(f"LEF missing: {missing}")
    return paths


# DEF
class Def:
    def __init__(self):
        self.dbu = None
        self.die = None
        self.rows = []              # (x1, y1, x2, y2)
        self.components = {}        # name -> (master, x, y, orient)
        self.pins = {}              # pin -> net
        self.nets = {}              # net -> [(component, pin)]
        self.net_layers = {}        # net -> set of layers
        self.net_boxes = {}         # net -> [(x1, y1, x2, y2)] of its wires
        self.special_shapes = []    # (net, layer, x1, y1, x2, y2, shape)
        self.sections = set()


def tokens_of(text):
    return re.findall(r"\(|\)|;|[^\s();]+", text)


def parse_points(tokens, start):
    """Reads '( x y )' or '( x y extension )' groups from start; '*' repeats the last coordinate. Returns the
    points and the index after them."""
    points = []
    index = start
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        x, y = tokens[index + 1], tokens[index + 2]
        last = points[-1] if points else (0, 0)
        points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        index = close + 1
    return points, index


def read_def(path):
    design = Def()
    text = open(path).read()
    text = re.sub(r"#[^\n]*", "", text)
    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    design.dbu = int(match.group(1)) if match else None
    match = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design.die = tuple(int(value) for value in match.groups()) if match else None
    for match in re.finditer(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        design.rows.append((x, y, x + count_x * step_x, y))
    heights = sorted({row[1] for row in design.rows})
    row_height = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=0)
    design.rows = [(x1, y1, x2, y1 + row_height) for x1, y1, x2, _ in design.rows]
    for section in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        block = re.search(rf"^\s*{section}\s+\d+\s*;(.*?)^\s*END\s+{section}", text, re.M | re.S)
        if not block:
            continue
        design.sections.add(section)
        for statement in re.split(r"^\s*-\s+", block.group(1), flags=re.M)[1:]:
            words = tokens_of(statement)
            if section == "COMPONENTS":
                read_component(design, words)
            elif section == "PINS":
                if "NET" in words:
                    design.pins[words[0]] = words[words.index("NET") + 1]
            elif section == "NETS":
                read_net(design, words)
            else:
                read_special_net(design, words)
    return design


def read_component(design, words):
    name, master = words[0], words[1]
    for status in ("PLACED", "FIXED", "FIRM", "COVER"):
        if status in words:
            index = words.index(status)
            design.components[name] = (master, int(words[index + 2]), int(words[index + 3]), words[index + 5])
            return
    design.components[name] = (master, None, None, None)


def read_net(design, words):
    name = words[0]
    connections = []
    index = 1
    while index < len(words) and words[index] == "(":
        connections.append((words[index + 1], words[index + 2]))
        index += 4
    design.nets.setdefault(name, []).extend(connections)
    layers = set()
    boxes = []
    while index < len(words):
        if words[index] in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD") and index + 1 < len(words):
            layers.add(words[index + 1])
            points, index = parse_points(words, index + 2)
            for first, second in zip(points, points[1:]):
                boxes.append((min(first[0], second[0]), min(first[1], second[1]),
                              max(first[0], second[0]), max(first[1], second[1])))
            boxes += [(x, y, x, y) for x, y in points[:1]]
        else:
            index += 1
    design.net_layers[name] = layers
    design.net_boxes[name] = boxes


def read_special_net(design, words):
    name = words[0]
    index = 1
    connections = []
    while index < len(words) and words[index] == "(":
        if words[index + 1] != "*":
            connections.append((words[index + 1], words[index + 2]))
        index += 4
    if connections:
        design.nets.setdefault(name, []).extend(connections)
    while index < len(words):
        if words[index] in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 2 < len(words):
            layer = words[index + 1]
            width = int(words[index + 2]) if words[index + 2].lstrip("-").isdigit() else 0
            index += 3
            shape = ""
            while index < len(words) and words[index] == "+":
                if words[index + 1] == "SHAPE":
                    shape = words[index + 2]
                index += 3
            points, index = parse_points(words, index)
            # The path ends at its points, and its width lies across it.
            half = width // 2
            for first, second in zip(points, points[1:]):
                across_x = half if first[0] == second[0] else 0
                across_y = half if first[1] == second[1] else 0
                design.special_shapes.append((name, layer, min(first[0], second[0]) - across_x,
                                              min(first[1], second[1]) - across_y, max(first[0], second[0]) + across_x,
                                              max(first[1], second[1]) + across_y, shape))
            if len(points) == 1:
                x, y = points[0]
                design.special_shapes.append((name, layer, x, y, x, y, shape or "VIA"))
        else:
            index += 1


def component_box(design, sizes, name):
    master, x, y, orient = design.components[name]
    if x is None or master not in sizes:
        return None
    width, height, _ = sizes[master]
    width, height = round(width * design.dbu), round(height * design.dbu)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(box, area):
    return box[0] < area[2] and box[2] > area[0] and box[1] < area[3] and box[3] > area[1]


# CHECKS
def core_box(design):
    if not design.rows:
        return None
    return (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
            max(row[2] for row in design.rows), max(row[3] for row in design.rows))


def check_settings(report, settings, limits):
    try:
        report.check("settings/utilization", abs(float(settings["target_utilization"]) - PLAN_UTILIZATION) < 1e-9,
                     f"target_utilization {settings['target_utilization']} against {PLAN_UTILIZATION}")
        report.check("settings/keepout", abs(float(settings["keepout_side"]) - PLAN_KEEPOUT_SIDE) < 1e-9,
                     f"keepout_side {settings['keepout_side']} against {PLAN_KEEPOUT_SIDE}")
        report.check("settings/chains", int(settings["scan_chain_count"]) == PLAN_SCAN_CHAINS,
                     f"scan_chain_count {settings['scan_chain_count']} against {PLAN_SCAN_CHAINS}")
        report.check("settings/pair_channel", float(settings["pair_channel_min"]) >= PLAN_PAIR_CHANNEL_MIN,
                     f"pair_channel_min {settings['pair_channel_min']} against at least {PLAN_PAIR_CHANNEL_MIN}")
        top_layer = limits["routing"]["top_layer"]
        top_supply = limits["routing"]["top_supply_layer"]
        report.check("settings/signal_layer", settings["signal_top_layer"] == top_layer,
                     f"signal_top_layer {settings['signal_top_layer']} against {top_layer}")
        grid = set(settings["grid_ring_layers"]) | {settings["grid_strap_vertical"], settings["grid_strap_horizontal"]}
        report.check("settings/grid_layers", grid == {"TopMetal1", top_supply} and settings["grid_macro_layer"] == top_layer,
                     f"ring and straps on {sorted(grid)}, SRAM stripes on {settings['grid_macro_layer']}")
    except KeyError as error:
        report.fail("settings/missing", f"no setting {error}")


def netlist_cells(path):
    """Masters of the synthesized netlist, by count."""
    counts = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(", open(path).read(), re.M):
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def check_utilization(report, design, sizes, netlist_path):
    """The plan's utilization: synthesized standard cells, each scan flop at its scan cell's size, over the core less
    the macros and the keep-out. The placed figure, with the layout's repair, is reported beside it."""
    core = core_box(design)
    if core is None or not design.components:
        report.fail("utilization", "no rows or no components in the DEF")
        return
    if not netlist_path or not os.path.exists(netlist_path):
        report.fail("utilization", f"no synthesized netlist {netlist_path}")
        return
    dbu = design.dbu
    masters = netlist_cells(netlist_path)
    placed = {}
    for name, (master, *_rest) in design.components.items():
        placed[master] = placed.get(master, 0) + 1
    unknown = sorted(master for master in set(masters) | set(placed) if master not in sizes)
    if unknown:
        report.fail("utilization", f"no LEF size for {unknown[:5]}")
        return

    def area(master):
        return sizes[master][0] * sizes[master][1]

    def standard(master):
        return master.startswith("sg13g2_") and not master.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler")) \
            and not FILL_MASTER.match(master)

    cell_area = sum(area(master) * count for master, count in masters.items() if standard(master))
    scan_growth = 0.0
    for master, count in placed.items():
        plain = master.replace("sg13g2_sdf", "sg13g2_df", 1)
        if master.startswith("sg13g2_sdf") and plain in sizes:
            scan_growth += (area(master) - area(plain)) * count
    placed_area = sum(area(master) * count for master, count in placed.items() if standard(master))
    macro_area = sum(area(master) * count for master, count in placed.items() if master.startswith("RM_IHPSG13_"))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    free_area = core_area - macro_area - PLAN_KEEPOUT_SIDE ** 2
    if free_area <= 0:
        report.fail("utilization", f"core {core_area:.0f} um2 leaves no room beside the macros and the keep-out")
        return
    utilization = (cell_area + scan_growth) / free_area
    lowest = RELEASE_UTILIZATION - PLAN_UTILIZATION_TOLERANCE
    highest = PLAN_UTILIZATION + PLAN_UTILIZATION_TOLERANCE
    report.check("utilization", lowest - 1e-9 <= utilization <= highest + 1e-9,
                 f"{100 * utilization:.1f}% of {free_area:.0f} um2 (netlist cells {cell_area:.0f} um2, scan "
                 f"{scan_growth:.0f} um2, core {core_area:.0f} um2, macros {macro_area:.0f} um2), bounds "
                 f"{100 * lowest:.1f} to {100 * highest:.0f}; the outline is frozen at {100 * PLAN_UTILIZATION:.0f}% "
                 f"of release 1.0's netlist, and release 1.2's clock gates removed hold multiplexers (planned "
                 f"{100 * RELEASE_UTILIZATION:.1f}%); placed with repair {100 * placed_area / free_area:.1f}%")
    width, height = (core[2] - core[0]) / dbu, (core[3] - core[1]) / dbu
    report.check("core_square", abs(width - height) < 4.0, f"core {width:.2f} x {height:.2f} um")


def check_keepout(report, design, sizes):
    core = core_box(design)
    if core is None:
        report.fail("keepout", "no rows in the DEF")
        return
    side = round(PLAN_KEEPOUT_SIDE * design.dbu)
    area = (core[2] - side, core[3] - side, core[2], core[3])
    intruders = []
    for row in design.rows:
        if overlaps(row, area):
            intruders.append(f"row at {row[0] / design.dbu:.1f},{row[1] / design.dbu:.1f}")
    for name in design.components:
        box = component_box(design, sizes, name)
        if box and overlaps(box, area):
            intruders.append(f"cell {name}")
    for net, layer, x1, y1, x2, y2, shape in design.special_shapes:
        if overlaps((x1, y1, x2, y2), area) or (x1 == x2 and y1 == y2 and area[0] < x1 < area[2] and area[1] < y1 < area[3]):
            intruders.append(f"{net} {shape or 'wire'} on {layer}")
    for net, boxes in design.net_boxes.items():
        if any(area[0] <= box[2] and box[0] <= area[2] and area[1] <= box[3] and box[1] <= area[3] for box in boxes):
            intruders.append(f"wire of {net}")
    report.check("keepout", not intruders, f"{len(intruders)} objects in the northeast {PLAN_KEEPOUT_SIDE:.0f} um square"
                 + (f", such as {intruders[:3]}" if intruders else ""))


def pad_side(design, sizes, name):
    box = component_box(design, sizes, name)
    if box is None:
        return None
    x1, y1, x2, y2 = design.die
    center_x, center_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    distances = {"west": center_x - x1, "east": x2 - center_x, "south": center_y - y1, "north": y2 - center_y}
    return min(distances, key=distances.get)


def check_pads(report, design, sizes, settings):
    if "pad_side" not in settings:
        report.fail("pads", "no pad_side in the settings")
        return
    port_pad = {}
    for net, connections in design.nets.items():
        ports = [pin for component, pin in connections if component == "PIN"]
        pads = [component for component, pin in connections
                if component in design.components and design.components[component][0].startswith("sg13g2_IOPad")]
        for port in ports:
            if pads:
                port_pad[port] = pads[0]
    wrong = []
    checked = 0
    for side, entries in settings["pad_side"].items():
        for entry in entries:
            if entry in ("VDD", "VSS", "IOVDD", "IOVSS"):
                continue
            pad = port_pad.get(entry)
            found = pad_side(design, sizes, pad) if pad else None
            checked += 1
            if found != side:
                wrong.append(f"{entry} on {found or 'no pad'} (planned {side})")
    report.check("pads/signal_sides", checked > 0 and not wrong,
                 f"{checked} signal pads checked" + (f", {len(wrong)} off side: {wrong[:4]}" if wrong else ""))
    supplies = {side: {} for side in PLAN_SUPPLY_PADS}
    for name, (master, *_rest) in design.components.items():
        if master in SUPPLY_MASTERS:
            side = pad_side(design, sizes, name)
            if side:
                supplies[side][SUPPLY_MASTERS[master]] = supplies[side].get(SUPPLY_MASTERS[master], 0) + 1
    report.check("pads/supply_sides", supplies == PLAN_SUPPLY_PADS, f"supply pads by side {supplies}")


def check_macros(report, design, sizes):
    banks = {}
    for name, (master, x, y, orient) in design.components.items():
        match = re.search(r"bank(\d).*buf(\d)", name)
        if master == BANK_MASTER and match:
            banks[(int(match.group(1)), int(match.group(2)))] = name
    if len(banks) != 8:
        report.fail("macros/banks", f"{len(banks)} bank SRAMs found, 8 expected")
        return
    flips = {"N": False, "S": True, "FN": False, "FS": True}
    problems = []
    channels = []
    for bank in range(4):
        upper, lower = banks[(bank, 0)], banks[(bank, 1)]
        boxes = {}
        for name, wanted in ((upper, "bottom"), (lower, "top")):
            master, x, y, orient = design.components[name]
            edge = sizes[master][2]
            if orient not in flips or edge is None:
                problems.append(f"{name} orientation {orient}")
                continue
            if flips[orient]:
                edge = "top" if edge == "bottom" else "bottom"
            if edge != wanted:
                problems.append(f"{name} ({orient}) has its pins on the {edge} edge")
            boxes[name] = component_box(design, sizes, name)
        if len(boxes) == 2:
            channel = (boxes[upper][1] - boxes[lower][3]) / design.dbu
            channels.append(channel)
            if boxes[upper][0] != boxes[lower][0]:
                problems.append(f"bank {bank} SRAMs are not aligned")
            if channel < PLAN_PAIR_CHANNEL_MIN:
                problems.append(f"bank {bank} channel {channel:.1f} um")
    core = core_box(design)
    if core and len(banks) == 8:
        middle = (core[0] + core[2]) / 2
        west = [bank for bank in range(4) if component_box(design, sizes, banks[(bank, 0)])[2] <= middle]
        if sorted(west) != [0, 1]:
            problems.append(f"banks {west} stand on the west, planned 0 and 1")
    report.check("macros/orientation", not problems,
                 f"pair channels {', '.join(f'{value:.1f}' for value in channels)} um" + (f"; {problems}" if problems else ""))
    placed = [name for name, (master, x, y, orient) in design.components.items()
              if master.startswith("RM_IHPSG13_") and x is None]
    report.check("macros/placed", not placed, f"{len(placed)} unplaced macros")


def check_layers(report, design, settings, limits):
    top_layer = limits["routing"]["top_layer"]
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    too_high = [net for net, layers in design.net_layers.items()
                if any(layer in order and order.index(layer) > order.index(top_layer) for layer in layers)]
    report.check("layers/signal", not too_high, f"{len(too_high)} signal nets above {top_layer}"
                 + (f", such as {too_high[:3]}" if too_high else ""))
    supply = [shape for shape in design.special_shapes if shape[0] in ("VDD", "VSS")]
    if not supply:
        report.fail("layers/grid", "no VDD or VSS wires in the DEF")
        return
    wires = [shape for shape in supply if not (shape[2] == shape[4] and shape[3] == shape[5])]
    layers = {shape[1] for shape in wires}
    stray = layers - GRID_LAYERS
    straps = {shape[1] for shape in wires if shape[6] in ("STRIPE", "RING")}
    report.check("layers/grid", not stray and {"TopMetal1", limits["routing"]["top_supply_layer"]} <= straps,
                 f"supply wires on {sorted(layers)}" + (f", unexpected {sorted(stray)}" if stray else ""))
    macro_boxes = [component_box(design, SIZES, name) for name, value in design.components.items()
                   if value[0].startswith("RM_IHPSG13_")]
    macro_stripes = [shape for shape in wires if shape[1] == top_layer and shape[6] == "STRIPE"]
    outside = [shape for shape in macro_stripes
               if not any(box and shape[2] >= box[0] - 5000 and shape[4] <= box[2] + 5000 and
                          shape[3] >= box[1] - 5000 and shape[5] <= box[3] + 5000 for box in macro_boxes)]
    covered = sum(1 for box in macro_boxes if box and any(overlaps(shape[2:6], box) for shape in macro_stripes))
    report.check("layers/sram_grid", not outside and covered == len(macro_boxes) and macro_boxes,
                 f"{top_layer} supply stripes over {covered} of {len(macro_boxes)} SRAMs, {len(outside)} elsewhere")


def check_scan(report, design):
    if "NETS" not in design.sections:
        report.fail("scan", "no NETS section")
        return
    pin_net = {}
    for net, connections in design.nets.items():
        for component, pin in connections:
            pin_net[(component, pin)] = net
    port_net = {port: net for net, connections in design.nets.items()
                for component, port in connections if component == "PIN"}
    scan_flops = {name for name, value in design.components.items() if re.match(r"sg13g2_sdf", value[0])}
    lengths = []
    problems = []
    seen = set()
    for chain in range(PLAN_SCAN_CHAINS):
        start = pad_net(design, pin_net, port_net, f"link_a_data[{chain}]", "p2c")
        end_pad = pad_component(design, port_net, f"ret_data[{chain}]")
        end_mux, end_inverted = scan_out_end(design, pin_net, pin_net.get((end_pad, "c2p")))
        if start is None or end_mux is None:
            problems.append(f"chain {chain}: no scan-in or scan-out pad")
            continue
        if end_inverted:
            problems.append(f"chain {chain}: {end_mux} reaches the scan-out pad inverted")
            continue
        length = 0
        net = start
        while True:
            targets = scan_targets(design, pin_net, net, scan_flops, end_mux)
            if len(targets) != 1:
                problems.append(f"chain {chain}: {len(targets)} scan loads after {length} flops on net {net}")
                break
            component, pin = targets[0]
            if pin.endswith(" inverted"):
                problems.append(f"chain {chain}: {component} {pin.split()[0]} reached inverted after {length} flops")
                break
            if component == end_mux:
                break
            if component in seen:
                problems.append(f"chain {chain}: {component} stitched twice")
                break
            seen.add(component)
            if pin == "SCD":
                length += 1
            net = pin_net.get((component, "Q"))
            if net is None:
                problems.append(f"chain {chain}: {component} drives nothing")
                break
        lengths.append(length)
    if len(lengths) == PLAN_SCAN_CHAINS and not problems:
        spread = max(lengths) - min(lengths)
        unstitched = len(scan_flops - seen)
        report.check("scan/chains", spread <= 1 and unstitched == 0,
                     f"{PLAN_SCAN_CHAINS} chains of {min(lengths)} to {max(lengths)} flops, {unstitched} scan flops outside them")
    else:
        report.fail("scan/chains", "; ".join(problems[:4]) or "chains missing")


def check_test_enable(report, design):
    """Every clock gate's SCE pin must come from the scan_en pad through buffers and an even count of inverters,
    or scan shift stops behind a closed gate."""
    if "NETS" not in design.sections:
        report.fail("scan/test_enable", "no NETS section")
        return
    pin_net = {}
    drivers = {}
    for net, connections in design.nets.items():
        for component, pin in connections:
            pin_net[(component, pin)] = net
            if pin in OUTPUT_PINS and component in design.components:
                drivers.setdefault(net, []).append(component)
    port_net = {port: net for net, connections in design.nets.items()
                for component, port in connections if component == "PIN"}
    scan_en = pad_net(design, pin_net, port_net, "scan_en", "p2c")
    if scan_en is None:
        report.fail("scan/test_enable", "no scan_en pad")
        return
    gates = sorted(name for name, value in design.components.items() if CLOCK_GATE_MASTER.match(value[0]))
    problems = []
    for gate in gates:
        if design.components[gate][0].startswith("sg13g2_lgcp"):
            problems.append(f"{gate} has no test enable")
            continue
        net = pin_net.get((gate, "SCE"))
        inverted = False
        visited = set()
        while net is not None and net != scan_en and net not in visited:
            visited.add(net)
            sources = drivers.get(net, [])
            if len(sources) != 1:
                break
            master = design.components[sources[0]][0]
            if PASS_THROUGH_MASTER.match(master):
                net = pin_net.get((sources[0], "A"))
            elif INVERTER_MASTER.match(master):
                net = pin_net.get((sources[0], "A"))
                inverted = not inverted
            else:
                break
        if net is None:
            problems.append(f"{gate} SCE is open")
        elif net != scan_en:
            sources = drivers.get(net, [])
            origin = ", ".join(f"{name} ({design.components[name][0]})" for name in sources) or "no driver"
            problems.append(f"{gate} SCE comes from net {net}, driven by {origin}")
        elif inverted:
            problems.append(f"{gate} SCE is scan_en inverted")
    report.check("scan/test_enable", not problems,
                 f"{len(gates) - len(problems)} of {len(gates)} clock gates enabled from scan_en"
                 + (f"; {problems[:4]}" if problems else ""))


def pad_component(design, port_net, port):
    net = port_net.get(port)
    if net is None:
        return None
    for component, pin in design.nets[net]:
        if component in design.components and design.components[component][0].startswith("sg13g2_IOPad"):
            return component
    return None


def pad_net(design, pin_net, port_net, port, pin):
    pad = pad_component(design, port_net, port)
    return pin_net.get((pad, pin)) if pad else None


def scan_out_end(design, pin_net, net):
    """The cell behind the scan-out pad, reached from its c2p net back through buffers, delay cells and inverters,
    and whether an odd number of inverters stands between them. Hold repair after placement puts delay cells here."""
    inverted = False
    visited = set()
    while net is not None and net not in visited:
        visited.add(net)
        sources = [(component, pin) for component, pin in design.nets.get(net, [])
                   if pin in ("X", "Y") and component in design.components]
        if not sources:
            return None, inverted
        component, pin = sources[0]
        master = design.components[component][0]
        if pin == "X" and PASS_THROUGH_MASTER.match(master):
            net = pin_net.get((component, "A"))
        elif pin == "Y" and INVERTER_MASTER.match(master):
            net = pin_net.get((component, "A"))
            inverted = not inverted
        elif pin == "X":
            return component, inverted
        else:
            return None, inverted
    return None, inverted


def scan_targets(design, pin_net, net, scan_flops, end_mux):
    """Scan inputs, lockup latches and the output multiplexer that a net reaches through buffers and pairs of
    inverters. A target reached through an odd number of inverters is returned with its pin marked inverted."""
    found = []
    pending = [(net, False)]
    visited = set()
    while pending:
        current, inverted = pending.pop()
        if (current, inverted) in visited:
            continue
        visited.add((current, inverted))
        for component, pin in design.nets.get(current, []):
            master = design.components.get(component, ("",))[0]
            target = None
            if component in scan_flops and pin == "SCD":
                target = (component, pin)
            elif master.startswith("sg13g2_dllrq") and pin == "D":
                target = (component, pin)
            elif component == end_mux and pin == SCAN_OUT_PIN:
                target = (component, pin)
            elif PASS_THROUGH_MASTER.match(master) and pin == "A":
                following = pin_net.get((component, "X"))
                if following:
                    pending.append((following, inverted))
            elif INVERTER_MASTER.match(master) and pin == "A":
                following = pin_net.get((component, "Y"))
                if following:
                    pending.append((following, not inverted))
            if target:
                found.append((target[0], target[1] + " inverted" if inverted else target[1]))
    unique = {}
    for component, pin in found:
        unique.setdefault(component, pin)
    return list(unique.items())


def run(def_path, settings_path, limits_path, netlist_path, verbose=True):
    report = Report(verbose)
    try:
        settings = read_settings(settings_path)
        limits = tomllib.load(open(limits_path, "rb"))
        design = read_def(def_path)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        report.fail("inputs", str(error))
        return report
    if design.dbu is None or design.die is None:
        report.fail("inputs", f"{def_path} has no UNITS or DIEAREA")
        return report
    check_settings(report, settings, limits)
    check_utilization(report, design, SIZES, netlist_path)
    check_keepout(report, design, SIZES)
    check_pads(report, design, SIZES, settings)
    check_macros(report, design, SIZES)
    check_layers(report, design, settings, limits)
    check_scan(report, design)
    check_test_enable(report, design)
    return report


def selftest(folder, limits_path):
    """Each case holds a DEF excerpt, optionally netlist.v and settings.tcl, expect.txt with the check keys
    that must fail, and optionally pass.txt with keys that must pass."""
    passed = failed = 0
    cases = sorted(path for path in glob.glob(os.path.join(folder, "*")) if os.path.isdir(path))
    for case in cases:
        expected = open(os.path.join(case, "expect.txt")).read().split()
        must_pass = []
        if os.path.exists(os.path.join(case, "pass.txt")):
            must_pass = open(os.path.join(case, "pass.txt")).read().split()
        settings = os.path.join(case, "settings.tcl")
        if not os.path.exists(settings):
            settings = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "settings.tcl")
        report = run(os.path.join(case, "layout.def"), settings, limits_path, os.path.join(case, "netlist.v"), False)
        failed_keys = {key: detail for key, detail in report.failed}
        passed_keys = {key: detail for key, detail in report.passed}
        missing = [key for key in expected if key not in failed_keys]
        refused = [key for key in must_pass if key not in passed_keys]
        if missing:
            failed += 1
            print(f"CASE FAIL {os.path.basename(case)}: the check let {missing} pass")
        elif refused:
            failed += 1
            print(f"CASE FAIL {os.path.basename(case)}: the check failed {refused}: "
                  + "; ".join(failed_keys.get(key, "no result") for key in refused))
        else:
            passed += 1
            print(f"CASE PASS {os.path.basename(case)}: "
                  + "; ".join([f"{key} failed ({failed_keys[key]})" for key in expected]
                              + [f"{key} passed ({passed_keys[key]})" for key in must_pass]))
    if not cases:
        failed += 1
        print(f"CASE FAIL: no cases in {folder}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan check of a placed DEF.")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--netlist", help="the synthesized netlist")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--limits", default="signoff/hummock.limits.toml")
    parser.add_argument("--selftest", metavar="FOLDER")
    arguments = parser.parse_args()
    global SIZES
    SIZES = read_lef_sizes(kit_lefs())
    if arguments.selftest:
        return selftest(arguments.selftest, arguments.limits)
    if not arguments.def_path:
        parser.error("--def or --selftest is required")
    return run(arguments.def_path, arguments.settings, arguments.limits, arguments.netlist).summary()


SIZES = {}

if __name__ == "__main__":
    sys.exit(main())
