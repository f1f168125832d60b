#!/usr/bin/env python3
"""Holds a placed level (DEF) and its flow settings to the floorplan rules."""

import argparse
import glob
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
TOP_SIGNAL_LAYER = "Metal5"

# rules by level
RULES = {
    "tbe": {
        # cells and macros over the core, 47% at synthesis
        "utilisation": ("total", 0.42, 0.60),
        "pin_sides": [
            ("s_axis_", "west", True),
            ("m_axis_", "east", True),
            ("apb_", "north", False),
            ("pwr_", "north", False),
            ("clk_apb", "north", False),
            ("rst_apb_n", "north", False),
            ("clk_core", "south", False),
            ("rst_core_n", "south", False),
            ("scan_", "south", False),
        ],
        "chains": 8,
        # Units along the data flow: the share of each unit's cell area that
        # must lie within its span of the core's width (0 west, 1 east).
        # West column 0 to 0.2, middle 0.21 to 0.65, east 0.66 to 1.
        "units": [
            ("u_loader/", 0.0, 0.30, 0.9),
            # the scheduler's fence reaches 420 um into the west column
            ("u_sched/", 0.08, 0.60, 0.9),
            ("u_aet/", 0.15, 0.72, 0.9),
            ("u_lane0/", 0.15, 0.72, 0.9),
            ("u_lane1/", 0.15, 0.72, 0.9),
            ("u_sort/", 0.35, 0.78, 0.9),
            ("u_wind/", 0.45, 1.0, 0.9),
            ("u_pack/", 0.50, 1.0, 0.9),
        ],
    },
    "tbe_split": {
        # cells over the core less the macros
        "utilisation": ("cells", 0.45, 0.65),
        "pin_sides": [
            ("xs_", "north", False),
            ("vd_", "north", False),
            ("iq_", "west", False),
            ("sp_idle", "west", False),
            ("rst_sync_n", "west", False),
            ("clk_core", "west", False),
            ("scan_", "west", False),
        ],
        "chains": 1,
    },
}

# no standard cell within this distance of a macro, except where the core ends
HALO = 10.0
# free depth in front of each macro edge that carries pins
CHANNEL = 30.0


class Macro:
    def __init__(self, name, master, x, y, orientation, size, pin_edges):
        self.name = name
        self.master = master
        self.orientation = orientation
        width, height = size
        self.box = (x, y, x + width, y + height)
        self.pin_edges = {orient_edge(edge, orientation): orient_span(edge, span, orientation, size)
                          for edge, span in pin_edges.items()}


def orient_edge(edge, orientation):
    """Edge of the placed macro that the master's edge becomes."""
    flips = {
        "N": {}, "R0": {},
        "FS": {"bottom": "top", "top": "bottom"}, "MX": {"bottom": "top", "top": "bottom"},
        "FN": {"left": "right", "right": "left"}, "MY": {"left": "right", "right": "left"},
        "S": {"bottom": "top", "top": "bottom", "left": "right", "right": "left"},
        "R180": {"bottom": "top", "top": "bottom", "left": "right", "right": "left"},
    }
    return flips.get(orientation, {}).get(edge, edge)


def orient_span(edge, span, orientation, size):
    """Span of the pins along a placed macro's edge, from its left or bottom
    end. Orientations other than R0 and MX (which the check rejects) give
    the whole edge."""
    width, height = size
    low, high = span
    if orientation in ("N", "R0"):
        return span
    if orientation in ("FS", "MX"):
        return (height - high, height - low) if edge in ("left", "right") else span
    return (0.0, width) if edge in ("bottom", "top") else (0.0, height)


def read_lef_macros(paths):
    """{master: ((width, height), {edge with signal pins: (first, last)})},
    the span of the pins along the edge from its left or bottom end"""
    macros = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            width, height = float(size.group(1)), float(size.group(2))
            edges = {}

            def add(edge, low, high):
                old = edges.get(edge, (low, high))
                edges[edge] = (min(old[0], low), max(old[1], high))
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.M | re.S):
                if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                    continue
                for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2)):
                    x1, y1, x2, y2 = map(float, rect.groups())
                    if y1 <= 0.01:
                        add("bottom", x1, x2)
                    if y2 >= height - 0.01:
                        add("top", x1, x2)
                    if x1 <= 0.01:
                        add("left", y1, y2)
                    if x2 >= width - 0.01:
                        add("right", y1, y2)
            macros[name] = ((width, height), edges)
    return macros


def cell_sizes():
    path = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")
    sizes = {}
    with open(path) as lef:
        for match in re.finditer(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read(), re.M | re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / scale for value in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = map(int, match.groups())
        rows.append((x / scale, y / scale, (x + count_x * step_x) / scale, y / scale))
    components = []
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section(text, "COMPONENTS"), re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if place:
            status, x, y, orientation = place.groups()
            components.append((name.replace("\\", ""), master, status, int(x) / scale, int(y) / scale, orientation))
        else:
            components.append((name.replace("\\", ""), master, "UNPLACED", None, None, None))
    pins = []
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section(text, "PINS"), re.M | re.S):
        name, rest = match.groups()
        layer = re.search(r"\+\s+LAYER\s+(\S+)", rest)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        use = re.search(r"\+\s+USE\s+(\S+)", rest)
        pins.append({
            "name": name.replace("\\", ""),
            "layer": layer.group(1) if layer else None,
            "location": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        })
    special_layers = set(re.findall(r"\b(Metal\d|TopMetal\d)\b", section(text, "SPECIALNETS")))
    nets = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section(text, "NETS"), re.M | re.S):
        name, rest = match.groups()
        nets[name.replace("\\", "")] = [(instance.replace("\\", ""), pin) for instance, pin in
                                        re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)]
    chains = len(re.findall(r"^\s*-\s+\S+", section(text, "SCANCHAINS"), re.M))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "special_layers": special_layers, "scanchains": chains}


def read_settings(config):
    """Variables set with export in the level's config.mk and what it includes."""
    settings = {}
    pending = [config]
    while pending:
        path = pending.pop(0)
        with open(path) as handle:
            for line in handle:
                include = re.match(r"^\s*include\s+(\S+)", line)
                if include:
                    name = include.group(1).replace("$(PROJECT_DIR)", ROOT)
                    if "$(" in name:
                        name = os.path.join(ROOT, "flow", os.path.basename(name))
                    pending.append(name)
                    continue
                match = re.match(r"^\s*export\s+(\w+)\s*:?=\s*(.*)$", line)
                if match:
                    settings[match.group(1)] = match.group(2).strip()
    return settings


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def trace_chains(design, macro_names):
    """Chains found by following scan data from each scan input port."""
    loads = {}
    drives = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            loads.setdefault(net, []).append((instance, pin))
            drives[(instance, pin)] = net
    ports = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                ports.setdefault(net, []).append(pin)
    masters = {name: master for name, master, *_ in design["components"]}

    def next_link(net):
        """The next flop, block or scan output behind a net, through buffers."""
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop(0)
            if current in seen:
                continue
            seen.add(current)
            if any(re.match(r"scan_out(\[\d+\])?$", name) for name in ports.get(current, [])):
                return "end", current
            for instance, load in loads.get(current, []):
                master = masters.get(instance, "")
                if load == "SCD" and master.startswith("sg13g2_sdf"):
                    return "link", drives.get((instance, "Q"))
                if instance in macro_names and load == "scan_in":
                    return "link", drives.get((instance, "scan_out"))
            for instance, load in loads.get(current, []):
                master = masters.get(instance, "")
                if load == "A" and re.match(r"sg13g2_(buf|dlygate)", master):
                    queue.append(drives.get((instance, "X")))
                # a clamp on the chain output passes it on
                if re.match(r"sg13g2_(and2|or2)", master) and len(loads.get(current, [])) <= 2:
                    queue.append(drives.get((instance, "X")))
        return "broken", None

    found = 0
    for pin in design["pins"]:
        if not re.match(r"scan_in(\[\d+\])?$", pin["name"]):
            continue
        net = next((net for net, names in ports.items() if pin["name"] in names), None)
        for _ in range(100000):
            if net is None:
                break
            kind, net = next_link(net)
            if kind == "end":
                found += 1
                break
            if kind == "broken":
                break
    return found


def check(level, def_path, config):
    rules = RULES[level]
    failures = []
    notes = []
    design = read_def(def_path)
    settings = read_settings(config)

    lefs = glob.glob(os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef"))
    lefs += glob.glob(os.path.join(ROOT, "build/flow/tbe_split/views/*.lef"))
    lefs += glob.glob(os.path.join(os.path.dirname(def_path), "*.lef"))
    lef_macros = read_lef_macros(lefs)
    sizes = cell_sizes()

    xs = [row[0] for row in design["rows"]] + [row[2] for row in design["rows"]]
    ys = [row[1] for row in design["rows"]]
    row_height = min(size[1] for size in sizes.values())
    core = (min(xs), min(ys), max(xs), max(ys) + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    macros = []
    cells = []
    for name, master, status, x, y, orientation in design["components"]:
        if master in lef_macros:
            if status not in ("FIXED", "PLACED"):
                failures.append(f"macro {name} is not placed")
                continue
            size, edges = lef_macros[master]
            if orientation in ("E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"):
                size = (size[1], size[0])
            macros.append(Macro(name, master, x, y, orientation, size, edges))
        elif master in sizes:
            if status == "UNPLACED":
                failures.append(f"cell {name} is not placed")
                continue
            width, height = sizes[master]
            cells.append((name, master, (x, y, x + width, y + height)))
        else:
            failures.append(f"{name}: master {master} has no LEF here")

    # utilisation
    cell_area = sum((box[2] - box[0]) * (box[3] - box[1]) for _, master, box in cells
                    if not master.startswith(("sg13g2_fill", "sg13g2_decap")))
    macro_area = sum((m.box[2] - m.box[0]) * (m.box[3] - m.box[1]) for m in macros)
    kind, low, high = rules["utilisation"]
    value = (cell_area + macro_area) / core_area if kind == "total" else cell_area / (core_area - macro_area)
    notes.append(f"utilisation ({kind}) {100 * value:.1f}%, cells and macros over the core "
                 f"{100 * (cell_area + macro_area) / core_area:.1f}%, cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
                 f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")
    if not low <= value <= high:
        failures.append(f"utilisation ({kind}) {100 * value:.1f}% outside {100 * low:.0f} to {100 * high:.0f}%")

    # macros: orientation, overlap, keep-outs and channels
    for macro in macros:
        if macro.orientation not in ("N", "R0", "FS", "MX"):
            failures.append(f"macro {macro.name} in {macro.orientation}, only R0 and MX are allowed")
        if not (core[0] - 0.01 <= macro.box[0] and macro.box[2] <= core[2] + 0.01
                and core[1] - 0.01 <= macro.box[1] and macro.box[3] <= core[3] + 0.01):
            failures.append(f"macro {macro.name} is outside the core")
        for other in macros:
            if other is not macro and other.name > macro.name and overlap(macro.box, other.box):
                failures.append(f"macros {macro.name} and {other.name} overlap")
        near = [name for name, _, box in cells if overlap(box, grow(macro.box, HALO - 0.01))]
        if near:
            failures.append(f"{len(near)} cells within {HALO} um of macro {macro.name}, e.g. {near[0]}")
        # the channel lies in front of the edge's pins: the partition's
        # pins take the west part of its north edge only
        x1, y1, x2, y2 = macro.box
        if not macro.pin_edges:
            failures.append(f"macro {macro.name}: no pin edge found in the LEF of {macro.master}")
        for edge, (low, high) in sorted(macro.pin_edges.items()):
            strip = {
                "bottom": (x1 + low, y1 - CHANNEL, x1 + high, y1),
                "top": (x1 + low, y2, x1 + high, y2 + CHANNEL),
                "left": (x1 - CHANNEL, y1 + low, x1, y1 + high),
                "right": (x2, y1 + low, x2 + CHANNEL, y1 + high),
            }[edge]
            inside = (core[0] - 0.01 <= strip[0] and strip[2] <= core[2] + 0.01
                      and core[1] - 0.01 <= strip[1] and strip[3] <= core[3] + 0.01)
            blocked = [other.name for other in macros if other is not macro and overlap(strip, other.box)]
            if not inside or blocked:
                failures.append(f"macro {macro.name} ({macro.orientation}) faces no channel on its {edge} edge"
                                + (f", {blocked[0]} is in front" if blocked else ", the core ends"))

    # pins
    die = design["die"]
    height = die[3] - die[1]
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None:
            failures.append(f"pin {pin['name']} is not placed")
            continue
        x, y = pin["location"]
        side = min((abs(x - die[0]), "west"), (abs(die[2] - x), "east"),
                   (abs(y - die[1]), "south"), (abs(die[3] - y), "north"))[1]
        rule = next(((prefix, want, middle) for prefix, want, middle in rules["pin_sides"]
                     if pin["name"].startswith(prefix)), None)
        if rule is None:
            failures.append(f"pin {pin['name']} has no side rule")
            continue
        prefix, want, middle = rule
        if side != want:
            failures.append(f"pin {pin['name']} is on the {side} side, {prefix}* belongs {want}")
        elif middle and not (die[1] + height / 3 <= y <= die[3] - height / 3):
            failures.append(f"pin {pin['name']} at y {y:.1f} is outside the middle third of the {side} side")
        if pin["layer"] and LAYERS.index(pin["layer"]) > LAYERS.index(TOP_SIGNAL_LAYER):
            failures.append(f"pin {pin['name']} on {pin['layer']}, above {TOP_SIGNAL_LAYER}")

    # routing layers
    top_layer = settings.get("MAX_ROUTING_LAYER")
    if top_layer is None or LAYERS.index(top_layer) > LAYERS.index(TOP_SIGNAL_LAYER):
        failures.append(f"MAX_ROUTING_LAYER is {top_layer}, signals must stay on {TOP_SIGNAL_LAYER} or below")
    if "TopMetal2" in design["special_layers"]:
        failures.append("the supply grid uses TopMetal2, which belongs to the chip")

    # units along the data flow
    for prefix, start, end, share in rules.get("units", []):
        span = (core[0] + start * (core[2] - core[0]), core[0] + end * (core[2] - core[0]))
        total = inside = 0.0
        for name, master, box in cells:
            if name.startswith(prefix):
                area = (box[2] - box[0]) * (box[3] - box[1])
                total += area
                if span[0] <= (box[0] + box[2]) / 2 <= span[1]:
                    inside += area
        if total == 0:
            continue
        notes.append(f"{prefix} {100 * inside / total:.0f}% of {total:.0f} um2 between x {span[0]:.0f} and {span[1]:.0f}")
        if inside < share * total:
            failures.append(f"unit {prefix.rstrip('/')} has {100 * inside / total:.0f}% of its cells between x "
                            f"{span[0]:.0f} and {span[1]:.0f} um, {100 * share:.0f}% wanted")

    # scan chains
    scan_cells = sum(1 for _, master, _ in cells if master.startswith("sg13g2_sdf"))
    if scan_cells:
        chains = design["scanchains"] or trace_chains(design, {m.name for m in macros})
        notes.append(f"{scan_cells} scan flops, {chains} chains")
        if chains != rules["chains"]:
            failures.append(f"{chains} scan chains, {rules['chains']} expected")
    else:
        notes.append("no scan flops yet, chain count not checked")
        failures.append("no scan flops in the placed design")
    return failures, notes


def selftest(folder):
    """Every case must fail, each with the failure its name announces."""
    status = 0
    cases = sorted(glob.glob(os.path.join(folder, "*.def")))
    if not cases:
        print(f"selftest: no cases in {folder}")
        return 1
    for path in cases:
        with open(path) as handle:
            header = handle.readline()
        match = re.match(r"#\s*level\s+(\S+)\s+expect\s+(.*)", header)
        if not match:
            print(f"FAIL {path}: first line must read '# level LEVEL expect TEXT'")
            status = 1
            continue
        level, expected = match.group(1), match.group(2).strip()
        config = os.path.join(ROOT, "flow", level, "config.mk")
        failures, _ = check(level, path, config)
        hit = [failure for failure in failures if expected in failure]
        if hit:
            print(f"PASS {os.path.basename(path)}: rejected, {hit[0]}")
        else:
            print(f"FAIL {os.path.basename(path)}: expected a failure with '{expected}', got {failures}")
            status = 1
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(RULES))
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--config")
    parser.add_argument("--selftest", metavar="FOLDER")
    args = parser.parse_args()
    if args.selftest:
        return selftest(args.selftest)
    failures, notes = check(args.level, args.def_path, args.config)
    for note in notes:
        print(f"{args.level}: {note}")
    for failure in failures:
        print(f"{args.level}: FAIL {failure}")
    print(f"{args.level}: floorplan check {'failed' if failures else 'passed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
