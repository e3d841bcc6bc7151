#!/usr/bin/env python3
"""Hold a placed level of Chiffon-VTF to the floorplan and scan targets of the plan.

A settings line or a DEF statement that does not parse, or a figure that cannot be found, fails the check.
"""

import argparse
import gzip
import re
import sys
from collections import defaultdict

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# A partition starts placement at 62 % of its core, within this many points. The top's strip and channels
# are sized by their east-west tracks, not by its cells, so its own rows are only held below the upper
# bound, and the whole block's figure is reported beside them.
UTILIZATION_TARGET = 62.0
UTILIZATION_TOLERANCE = 4.0

MAX_CHAIN_FLOPS = 2000
MAX_SLVT_PCT = 28.0
MAX_CHANNEL_UM = 10.0
MIN_HALO_UM = 0.5
STRIP_UM = (15.0, 25.0)
ASPECT = (1.95, 2.05)

# Pin edges at each level, first matching pattern wins
PIN_EDGES = {
    "vtf_lane": [
        (r"(smp|rec|cfg)_", {"S"}),
        (r"key_", {"E"}),
        (r"(core_clk|core_rst_n|scan_)", {"S", "E"}),
    ],
    "vtf_dedupe": [
        (r"key_", {"W", "E"}),
        (r"(drain|stat|cfg)_", {"S"}),
        (r"(core_clk|core_rst_n|scan_)", {"S"}),
    ],
    "chiffon_vtf": [
        (r"(smp|rec|m_axi)_", {"S"}),
        (r"(s_axil_|core_clk|reg_clk|core_rst_n|reg_rst_n|scan_)", {"W"}),
    ],
}

# Macro orientations at each level, by master; the top's lanes are checked against the spine instead
ORIENTATIONS = {
    "vtf_lane": {"fakeram7_64x256": {"FN", "FS"}},
    "vtf_dedupe": {"fakeram_256x64": {"N", "S", "FN", "FS"}, "fakeram7_128x64": {"N", "S", "FN", "FS"}},
    "chiffon_vtf": {"vtf_dedupe": {"N"}},
}

MAX_LAYER = {"vtf_lane": "M6", "vtf_dedupe": "M6", "chiffon_vtf": "M7"}
MAX_SUPPLY_LAYER = {"vtf_lane": "M6", "vtf_dedupe": "M6", "chiffon_vtf": "M9"}
TOP_SOUTH_ORDER = ["smp_", "rec_", "m_axi_"]

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PASS_THROUGH = re.compile(r"^(BUF|HB\d|INV|CKINV)")


class CheckError(Exception):
    pass


def layer_index(name):
    if name not in LAYERS:
        raise CheckError(f"unknown layer {name}")
    return LAYERS.index(name)


# LEF

def read_lef(path, macros, sites):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        lines = handle.read().splitlines()
    macro = None
    pin = None
    in_port = False
    site = None
    for raw in lines:
        words = raw.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "SITE" and macro is None:
            site = words[1]
        elif site and words[0] == "SIZE":
            sites[site] = (float(words[1]), float(words[3]))
        elif site and words[0] == "END" and words[1:2] == [site]:
            site = None
        elif words[0] == "MACRO":
            macro = {"name": words[1], "class": None, "size": None, "pins": {}}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif words[0] == "END" and words[1:2] == [macro["name"]]:
            macro = None
        elif words[0] == "CLASS" and pin is None:
            macro["class"] = words[1]
        elif words[0] == "SIZE" and pin is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "rects": []}
            macro["pins"][words[1]] = pin
        elif pin is not None and words[0] == "END" and words[1:2] != []:
            if words[1] in macro["pins"]:
                pin = None
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "PORT":
            in_port = True
        elif pin is not None and in_port and words[0] == "END":
            in_port = False
        elif pin is not None and in_port and words[0] == "RECT":
            pin["rects"].append(tuple(float(v) for v in words[1:5]))


# DEF

SKIPPED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS", "SCANCHAINS",
                    "COMPONENTMASKSHIFT", "FILLS", "STYLES", "PINPROPERTIES", "HISTORY", "EXTENSION"}
READ_SECTIONS = {"COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"}
SIMPLE_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "TRACKS", "GCELLGRID"}
COMPONENT_OPTIONS = {"PLACED", "FIXED", "COVER", "UNPLACED", "SOURCE", "HALO", "WEIGHT", "REGION", "PROPERTY",
                     "ROUTEHALO", "EEQMASTER", "MASKSHIFT", "GENERATE", "FOREIGN"}
PIN_OPTIONS = {"NET", "SPECIAL", "DIRECTION", "USE", "PORT", "LAYER", "PLACED", "FIXED", "COVER", "NETEXPR",
               "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "ANTENNAPINPARTIALMETALAREA", "ANTENNAPINDIFFAREA",
               "ANTENNAPINGATEAREA", "ANTENNAMODEL", "ANTENNAPINMAXAREACAR", "ANTENNAPINPARTIALCUTAREA",
               "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINMAXSIDEAREACAR", "ANTENNAPINMAXCUTCAR",
               "POLYGON", "VIA"}


def statements(tokens):
    current = []
    for token in tokens:
        if token == ";":
            yield current
            current = []
        else:
            current.append(token)
    if current:
        yield current


def read_def(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    # A section's END line has no semicolon of its own.
    text = re.sub(r"^\s*END\s+(\w+)\s*$", r"END \1 ;", text, flags=re.M)
    tokens = text.replace(";", " ; ").split()
    design = {"units": None, "die": None, "rows": [], "components": {}, "pins": {}, "blockages": [],
              "nets": {}, "special_layers": defaultdict(set)}
    section = None
    for statement in statements(tokens):
        if not statement:
            continue
        head = statement[0]
        if head == "END":
            if section is None and statement[1:] == ["DESIGN"]:
                break
            if statement[1:] != [section]:
                raise CheckError(f"unexpected {' '.join(statement)} in {section}")
            section = None
            continue
        if section is None:
            if head in SKIPPED_SECTIONS or head in READ_SECTIONS:
                section = head
            elif head in SIMPLE_STATEMENTS:
                pass
            elif head == "UNITS":
                design["units"] = float(statement[3])
            elif head == "DIEAREA":
                points = [float(v) for v in statement if re.fullmatch(r"-?\d+(\.\d+)?", v)]
                xs, ys = points[0::2], points[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif head == "ROW":
                design["rows"].append(parse_row(statement))
            else:
                raise CheckError(f"unparsed DEF statement: {' '.join(statement[:6])}")
            continue
        if section in SKIPPED_SECTIONS:
            continue
        if head != "-":
            raise CheckError(f"unparsed DEF statement in {section}: {' '.join(statement[:6])}")
        if section == "COMPONENTS":
            component = parse_component(statement)
            design["components"][component["name"]] = component
        elif section == "PINS":
            pin = parse_pin(statement)
            design["pins"][pin["name"]] = pin
        elif section == "BLOCKAGES":
            design["blockages"].append(parse_blockage(statement))
        elif section == "NETS":
            net = parse_net(statement)
            design["nets"][net["name"]] = net
        elif section == "SPECIALNETS":
            for layer in routed_layers(statement):
                design["special_layers"][layer].add(statement[1])
    if section is not None:
        raise CheckError(f"DEF ends inside {section}")
    for key in ("units", "die"):
        if design[key] is None:
            raise CheckError(f"DEF has no {key.upper()}")
    return design


def parse_row(words):
    # ROW name site x y orient DO nx BY ny STEP sx sy
    if len(words) < 6:
        raise CheckError(f"unparsed ROW: {' '.join(words)}")
    row = {"site": words[2], "x": float(words[3]), "y": float(words[4]), "nx": 1, "ny": 1, "sx": 0.0, "sy": 0.0}
    rest = words[6:]
    if rest[:1] == ["DO"]:
        row["nx"], row["ny"] = int(rest[1]), int(rest[3])
        if rest[4:5] == ["STEP"]:
            row["sx"], row["sy"] = float(rest[5]), float(rest[6])
    elif rest:
        raise CheckError(f"unparsed ROW: {' '.join(words)}")
    return row


def split_options(words):
    options = []
    for word in words:
        if word == "+":
            options.append([])
        elif options:
            options[-1].append(word)
        else:
            raise CheckError(f"unparsed DEF item: {' '.join(words[:8])}")
    return options


def parse_component(words):
    component = {"name": words[1], "master": words[2], "status": "UNPLACED", "x": None, "y": None,
                 "orient": None, "halo": None}
    for option in split_options(words[3:]):
        key = option[0]
        if key not in COMPONENT_OPTIONS:
            raise CheckError(f"unparsed option {key} of component {words[1]}")
        if key in ("PLACED", "FIXED", "COVER"):
            component.update(status=key, x=float(option[2]), y=float(option[3]), orient=option[5])
        elif key == "HALO":
            values = [float(v) for v in option[1:] if v != "SOFT"]
            component["halo"] = values
    return component


def parse_pin(words):
    pin = {"name": words[1], "net": None, "direction": None, "layer": None, "rect": None, "x": None, "y": None,
           "special": False}
    for option in split_options(words[2:]):
        key = option[0]
        if key not in PIN_OPTIONS:
            raise CheckError(f"unparsed option {key} of pin {words[1]}")
        if key == "NET":
            pin["net"] = option[1]
        elif key == "SPECIAL":
            pin["special"] = True
        elif key == "DIRECTION":
            pin["direction"] = option[1]
        elif key == "LAYER" and pin["layer"] is None:
            pin["layer"] = option[1]
            numbers = [float(v) for v in option if re.fullmatch(r"-?\d+(\.\d+)?", v)]
            pin["rect"] = tuple(numbers[-4:])
        elif key in ("PLACED", "FIXED", "COVER") and pin["x"] is None:
            pin.update(x=float(option[2]), y=float(option[3]), orient=option[5])
    return pin


def parse_blockage(words):
    kind = words[1]
    rects = []
    if "RECT" in words:
        index = words.index("RECT")
        values = [float(v) for v in words[index:] if re.fullmatch(r"-?\d+(\.\d+)?", v)]
        rects.append(tuple(values[-4:]) if len(values) >= 4 else None)
    if not rects or rects[0] is None:
        raise CheckError(f"unparsed blockage: {' '.join(words[:10])}")
    return {"kind": kind, "rect": normalize(rects[0]), "soft": "+ SOFT" in " ".join(words)}


def parse_net(words):
    net = {"name": words[1], "pins": [], "layers": set()}
    index = 2
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        item = words[index + 1:close]
        if len(item) < 2:
            raise CheckError(f"unparsed connection in net {words[1]}")
        net["pins"].append((item[0], item[1]))
        index = close + 1
    net["layers"] = routed_layers(words[index:])
    return net


def routed_layers(words):
    layers = set()
    for index, word in enumerate(words[:-1]):
        if word in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD", "SHIELD") and words[index + 1] in LAYERS:
            layers.add(words[index + 1])
    return layers


def normalize(rect):
    x0, y0, x1, y1 = rect
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


# Geometry of placed instances

def instance_box(component, macros, units):
    width, height = macros[component["master"]]["size"]
    width, height = width * units, height * units
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def transform_point(x, y, component, macros, units):
    width, height = macros[component["master"]]["size"]
    orient = component["orient"]
    if orient == "N":
        tx, ty = x, y
    elif orient == "FN":
        tx, ty = width - x, y
    elif orient == "S":
        tx, ty = width - x, height - y
    elif orient == "FS":
        tx, ty = x, height - y
    else:
        raise CheckError(f"{component['name']}: orientation {orient} is not planned for a partition")
    return component["x"] + tx * units, component["y"] + ty * units


def nearest_edge(x, y, die):
    distances = {"W": x - die[0], "E": die[2] - x, "S": y - die[1], "N": die[3] - y}
    return min(distances, key=distances.get)


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


def bus_name(name):
    return re.sub(r"\[\d+\]$", "", name)


# Checks

class Report:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def result(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passes += 1
        else:
            self.failures += 1


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = re.fullmatch(r"([A-Z_][A-Z0-9_]*)\s*=\s*(.*)", line)
            if not match:
                raise CheckError(f"{path}:{number}: unparsed setting: {line}")
            settings[match.group(1)] = match.group(2).strip()
    return settings


def cell_area(design, macros):
    standard = 0.0
    macro_area = 0.0
    for component in design["components"].values():
        master = macros.get(component["master"])
        if master is None:
            raise CheckError(f"no LEF for master {component['master']}")
        width, height = master["size"]
        if master["class"] == "BLOCK":
            macro_area += width * height
        elif not PHYSICAL_ONLY.match(component["master"]) or component["master"].startswith("TAPCELL"):
            standard += width * height
    return standard, macro_area


def row_rect(row, sites, units):
    if row["site"] not in sites:
        raise CheckError(f"no LEF for site {row['site']}")
    width, height = sites[row["site"]]
    return (row["x"], row["y"], row["x"] + max(row["nx"] - 1, 0) * row["sx"] + width * units,
            row["y"] + max(row["ny"] - 1, 0) * row["sy"] + height * units)


def core_rect(design, sites, units):
    if not design["rows"]:
        raise CheckError("DEF has no rows")
    rects = [row_rect(row, sites, units) for row in design["rows"]]
    return (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))


def check_utilization(report, level, design, macros, sites, parts, units):
    upper = UTILIZATION_TARGET + UTILIZATION_TOLERANCE
    if level == "chiffon_vtf":
        rows = sum(area(row_rect(row, sites, units)) for row in design["rows"]) / units / units
        if not rows:
            raise CheckError("DEF has no rows")
        standard, _ = cell_area(design, macros)
        die = area(design["die"]) / units / units
        inner = 0.0
        for component in design["components"].values():
            if macros[component["master"]]["class"] != "BLOCK":
                continue
            if component["master"] not in parts:
                raise CheckError(f"no placed DEF given for partition {component['master']}")
            part_standard, part_macros = cell_area(parts[component["master"]], macros)
            inner += part_standard + part_macros
        own = 100.0 * standard / rows
        block = 100.0 * (standard + inner) / die
        report.result(own <= upper, "utilization",
                      f"top cells {own:.1f} % of the top's rows ({standard:.0f} of {rows:.0f} um2), at most "
                      f"{upper:.0f}; whole block {block:.1f} % of the die ({standard + inner:.0f} of {die:.0f} um2)")
        return
    core = core_rect(design, sites, units)
    standard, macro_area = cell_area(design, macros)
    used = standard + macro_area
    percent = 100.0 * used / (area(core) / units / units)
    ok = abs(percent - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE
    report.result(ok, "utilization", f"{percent:.1f} % ({used:.0f} um2 of cells and SRAMs in a core of "
                  f"{area(core) / units / units:.0f} um2), target {UTILIZATION_TARGET:.0f} +- {UTILIZATION_TOLERANCE:.0f}")


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def check_outline(report, design, units):
    die = design["die"]
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    ratio = width / height
    report.result(ASPECT[0] <= ratio <= ASPECT[1], "outline",
                  f"{width:.1f} x {height:.1f} um, {ratio:.3f}:1 with the long side south")


def check_keepouts(report, design, macros, sites, units):
    blocks = [c for c in design["components"].values() if macros[c["master"]]["class"] == "BLOCK"]
    if not blocks:
        raise CheckError("no macro or partition to hold a keep-out")
    hard = [b["rect"] for b in design["blockages"] if b["kind"] == "PLACEMENT" and not b["soft"]]
    margin = MIN_HALO_UM * units
    bad = []
    for block in blocks:
        if block["status"] not in ("PLACED", "FIXED"):
            bad.append(f"{block['name']} unplaced")
            continue
        zone = grow(instance_box(block, macros, units), margin)
        for row in design["rows"]:
            row_box = row_rect(row, sites, units)
            if overlaps(row_box, zone) and not any(covers(rect, clip(row_box, zone)) for rect in hard):
                bad.append(f"row at y {row['y'] / units:.2f} enters the keep-out of {block['name']}")
                break
    report.result(not bad, "keep-outs", f"{len(blocks)} macros with rows kept {MIN_HALO_UM} um away"
                  if not bad else "; ".join(bad[:5]))
    intruders = []
    for component in design["components"].values():
        master = macros[component["master"]]
        if master["class"] == "BLOCK" or component["status"] not in ("PLACED", "FIXED"):
            continue
        box = instance_box(component, macros, units)
        for block in blocks:
            if overlaps(box, instance_box(block, macros, units)):
                intruders.append(f"{component['name']} on {block['name']}")
    report.result(not intruders, "cells off macros", "no cell overlaps a macro" if not intruders
                  else "; ".join(intruders[:5]))


def clip(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def check_pins(report, level, design):
    die = design["die"]
    rules = PIN_EDGES[level]
    wrong = []
    edges = {}
    signal_pins = [p for p in design["pins"].values() if not p["special"] and p["direction"] is not None
                   and p["net"] not in ("VDD", "VSS")]
    if not signal_pins:
        raise CheckError("DEF has no signal pins")
    for pin in signal_pins:
        if pin["x"] is None:
            wrong.append(f"{pin['name']} unplaced")
            continue
        edge = nearest_edge(pin["x"], pin["y"], die)
        edges[pin["name"]] = edge
        for pattern, allowed in rules:
            if re.match(pattern, pin["name"]):
                if edge not in allowed:
                    wrong.append(f"{pin['name']} on {edge}, planned {'/'.join(sorted(allowed))}")
                break
        else:
            wrong.append(f"{pin['name']} has no planned edge")
    report.result(not wrong, "pin edges", f"{len(signal_pins)} pins on their planned edges" if not wrong
                  else f"{len(wrong)} misplaced: " + "; ".join(wrong[:6]))
    layers = {p["layer"] for p in signal_pins if p["layer"]}
    too_high = sorted(l for l in layers if layer_index(l) > layer_index(MAX_LAYER[level]))
    report.result(not too_high and bool(layers), "pin layers",
                  f"pins on {', '.join(sorted(layers))}" + (f", above {MAX_LAYER[level]}" if too_high else ""))
    if level == "chiffon_vtf":
        check_south_order(report, signal_pins)


def check_south_order(report, pins):
    groups = {prefix: [p for p in pins if p["name"].startswith(prefix)] for prefix in TOP_SOUTH_ORDER}
    problems = []
    for first, second in zip(TOP_SOUTH_ORDER, TOP_SOUTH_ORDER[1:]):
        if not groups[first] or not groups[second]:
            raise CheckError(f"no {first} or {second} pins")
        if max(p["x"] for p in groups[first]) >= min(p["x"] for p in groups[second]):
            problems.append(f"{first} pins reach east of the {second} pins")
    buses = defaultdict(list)
    for pin in pins:
        if any(pin["name"].startswith(prefix) for prefix in TOP_SOUTH_ORDER) and bit_index(pin["name"]) is not None:
            buses[bus_name(pin["name"])].append(pin)
    for name, bits in buses.items():
        ordered = sorted(bits, key=lambda p: bit_index(p["name"]))
        if any(a["x"] >= b["x"] for a, b in zip(ordered, ordered[1:])):
            problems.append(f"{name} is not in bit order from west to east")
    report.result(not problems, "south pin order",
                  "sample link, record link, AXI4 master from west to east, each bus in bit order"
                  if not problems else "; ".join(problems[:6]))


def check_orientation(report, level, design, macros, units):
    planned = ORIENTATIONS[level]
    wrong = []
    seen = 0
    for component in design["components"].values():
        master = component["master"]
        if master in planned:
            seen += 1
            if component["orient"] not in planned[master]:
                wrong.append(f"{component['name']} {component['orient']}, planned {'/'.join(sorted(planned[master]))}")
    if not seen:
        raise CheckError(f"none of {', '.join(planned)} is placed")
    if level == "chiffon_vtf":
        seen += check_lanes_face_spine(design, macros, units, wrong)
    report.result(not wrong, "macro orientation", f"{seen} macros as planned" if not wrong
                  else "; ".join(wrong[:6]))


def check_lanes_face_spine(design, macros, units, wrong):
    spines = [c for c in design["components"].values() if c["master"] == "vtf_dedupe"]
    lanes = [c for c in design["components"].values() if c["master"] == "vtf_lane"]
    if len(spines) != 1 or len(lanes) != 4:
        raise CheckError(f"{len(lanes)} lanes and {len(spines)} dedupe partitions placed, 4 and 1 planned")
    spine = instance_box(spines[0], macros, units)
    centre = (spine[0] + spine[2]) / 2
    key_pins = [rect for name, pin in macros["vtf_lane"]["pins"].items() if name.startswith("key_")
                for rect in pin["rects"]]
    if not key_pins:
        raise CheckError("the lane's LEF has no key_ pin shapes")
    for lane in lanes:
        box = instance_box(lane, macros, units)
        points = [transform_point((r[0] + r[2]) / 2, (r[1] + r[3]) / 2, lane, macros, units) for r in key_pins]
        mean_x = sum(p[0] for p in points) / len(points)
        lane_centre = (box[0] + box[2]) / 2
        facing = (mean_x > lane_centre) == (centre > lane_centre)
        if not facing:
            wrong.append(f"{lane['name']} turns its key outputs away from the spine")
    return len(lanes)


def check_channels(report, design, macros, units):
    blocks = [instance_box(c, macros, units) for c in design["components"].values()
              if macros[c["master"]]["class"] == "BLOCK"]
    names = [c["name"] for c in design["components"].values() if macros[c["master"]]["class"] == "BLOCK"]
    problems = []
    widest = 0.0
    for i, a in enumerate(blocks):
        for j, b in enumerate(blocks):
            if j <= i:
                continue
            if overlaps(a, b):
                problems.append(f"{names[i]} overlaps {names[j]}")
                continue
            vertical_overlap = min(a[3], b[3]) - max(a[1], b[1])
            horizontal_overlap = min(a[2], b[2]) - max(a[0], b[0])
            if vertical_overlap > 0:
                gap = (max(a[0], b[0]) - min(a[2], b[2])) / units
            elif horizontal_overlap > 0:
                gap = (max(a[1], b[1]) - min(a[3], b[3])) / units
            else:
                continue
            between = any(k not in (i, j) and overlaps(c, (min(a[0], b[0]), min(a[1], b[1]),
                                                            max(a[2], b[2]), max(a[3], b[3])))
                          and channel_blocked(a, b, c) for k, c in enumerate(blocks))
            if between:
                continue
            widest = max(widest, gap)
            if gap > MAX_CHANNEL_UM:
                problems.append(f"{names[i]} to {names[j]}: {gap:.1f} um")
    report.result(not problems, "channels", f"widest channel between partitions {widest:.1f} um, limit "
                  f"{MAX_CHANNEL_UM:.0f}" if not problems else "; ".join(problems))
    strip = (min(b[1] for b in blocks) - design["die"][1]) / units
    report.result(STRIP_UM[0] <= strip <= STRIP_UM[1], "south strip",
                  f"{strip:.1f} um below the partitions, planned about 20")


def channel_blocked(a, b, c):
    if min(a[3], b[3]) - max(a[1], b[1]) > 0:
        lo, hi = min(a[2], b[2]), max(a[0], b[0])
        return c[0] >= lo and c[2] <= hi
    lo, hi = min(a[3], b[3]), max(a[1], b[1])
    return c[1] >= lo and c[3] <= hi


def check_layers(report, level, design, settings):
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        if key not in settings:
            raise CheckError(f"the flow's settings lack {key}")
    maximum = settings["MAX_ROUTING_LAYER"]
    report.result(maximum == MAX_LAYER[level], "routing layers",
                  f"signals {settings['MIN_ROUTING_LAYER']} to {maximum}, planned up to {MAX_LAYER[level]}")
    wired = set()
    for net in design["nets"].values():
        wired |= net["layers"]
    above = sorted(l for l in wired if layer_index(l) > layer_index(MAX_LAYER[level]))
    report.result(not above, "signal wires", f"routed on {', '.join(sorted(wired)) or 'no layer yet'}"
                  + (f", above {MAX_LAYER[level]}" if above else ""))
    supply = sorted(design["special_layers"])
    high = sorted(l for l in supply if layer_index(l) > layer_index(MAX_SUPPLY_LAYER[level]))
    report.result(bool(supply) and not high, "supply layers",
                  f"grid on {', '.join(supply) or 'nothing'}, planned up to {MAX_SUPPLY_LAYER[level]}")


def check_vt(report, design, macros):
    counts = defaultdict(int)
    for component in design["components"].values():
        master = component["master"]
        if macros[master]["class"] == "BLOCK" or PHYSICAL_ONLY.match(master):
            continue
        match = re.search(r"_(L|R|SL|SRAM)$", master)
        if not match:
            raise CheckError(f"no threshold flavour in {master}")
        counts[match.group(1)] += 1
    total = sum(counts.values())
    if not total:
        raise CheckError("no standard cells")
    share = 100.0 * counts["SL"] / total
    report.result(share <= MAX_SLVT_PCT, "SLVT share",
                  f"{share:.1f} % of {total} cells ({', '.join(f'{k} {v}' for k, v in sorted(counts.items()))}), "
                  f"limit {MAX_SLVT_PCT:.0f} %")


def is_flop(master_name):
    return re.match(r"^(DFF|SDF|DHL|DLL)", master_name) is not None


def check_scan(report, design, macros):
    components = design["components"]
    nets = design["nets"]
    pin_net = {}
    loads = defaultdict(list)
    for net in nets.values():
        for instance, pin in net["pins"]:
            pin_net[(instance, pin)] = net["name"]
            loads[net["name"]].append((instance, pin))
    port_net = {pin["name"]: pin["net"] for pin in design["pins"].values()}

    def direction(instance, pin):
        if instance == "PIN":
            return "OUTPUT" if design["pins"][pin]["direction"] == "INPUT" else "INPUT"
        master = macros[components[instance]["master"]]
        if pin not in master["pins"]:
            raise CheckError(f"{components[instance]['master']} has no pin {pin}")
        return master["pins"][pin]["direction"]

    def driver(net_name):
        for instance, pin in nets[net_name]["pins"]:
            if direction(instance, pin) == "OUTPUT":
                return instance, pin
        return None

    def clock_source(instance, depth=0):
        net_name = pin_net.get((instance, "CLK"))
        while net_name is not None and depth < 50:
            source = driver(net_name)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = components[source[0]]["master"]
            if master.startswith("ICG"):
                net_name = pin_net.get((source[0], "CLK"))
            elif PASS_THROUGH.match(master):
                net_name = pin_net.get((source[0], "A"))
            else:
                return f"{source[0]}/{source[1]}"
            depth += 1
        return None

    def next_links(net_name, depth=0):
        found = []
        for instance, pin in loads[net_name]:
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("port", pin))
                continue
            master = components[instance]["master"]
            if pin == "SI":
                found.append(("flop", instance))
            elif macros[master]["class"] == "BLOCK" and pin.startswith("scan_in"):
                found.append(("block", instance))
            elif PASS_THROUGH.match(master) and pin == "A" and depth < 64:
                out = pin_net.get((instance, "Y"))
                if out:
                    found.extend(next_links(out, depth + 1))
        return found

    flops = {name for name, c in components.items() if is_flop(c["master"])}
    scan_flops = {name for name in flops if "SI" in macros[components[name]["master"]]["pins"]}
    chains = []
    visited = set()
    problems = []
    for port in sorted((p for p in port_net if p.startswith("scan_in")), key=lambda n: (bit_index(n) or 0)):
        net_name = port_net[port]
        if net_name is None or net_name not in nets:
            problems.append(f"{port} is not connected")
            continue
        members = []
        end = None
        while True:
            links = next_links(net_name)
            if len(links) != 1:
                end = f"{len(links)} scan loads after {members[-1] if members else port}"
                break
            kind, name = links[0]
            if kind != "flop":
                end = name if kind == "port" else f"partition {name}"
                break
            if name in visited:
                end = f"a loop at {name}"
                break
            visited.add(name)
            members.append(name)
            out_pins = [p for p in ("QN", "Q") if (name, p) in pin_net]
            if not out_pins:
                end = f"{name} has no output"
                break
            net_name = pin_net[(name, out_pins[0])]
        if not members:
            if not end.startswith("partition"):
                problems.append(f"{port} reaches {end} with no flop")
            continue
        if not end.startswith("scan_out"):
            problems.append(f"chain from {port} stops at {end}")
        clocks = {clock_source(member) for member in members}
        chains.append((port, len(members), clocks, end))
    for port, size, clocks, end in chains:
        if size > MAX_CHAIN_FLOPS:
            problems.append(f"{port}: {size} flops")
        if len(clocks) != 1 or None in clocks:
            problems.append(f"{port}: clocks {', '.join(sorted(str(c) for c in clocks))}")
    unstitched = scan_flops - visited
    plain = flops - scan_flops
    if unstitched:
        problems.append(f"{len(unstitched)} scan flops on no chain, such as {sorted(unstitched)[0]}")
    if plain:
        problems.append(f"{len(plain)} flops without scan, such as {sorted(plain)[0]}")
    if not chains:
        problems.append("no chain holds a flop")
    summary = ", ".join(f"{port} {size} on {'/'.join(sorted(str(c) for c in clocks))}"
                        for port, size, clocks, end in chains)
    report.result(not problems, "scan chains", summary if not problems else "; ".join(problems[:6]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=sorted(PIN_EDGES))
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the level")
    parser.add_argument("--lef", action="append", default=[], help="LEF of every master in the DEF")
    parser.add_argument("--settings", required=True, help="the flow's settings as KEY=VALUE lines")
    parser.add_argument("--part", action="append", default=[], help="MASTER=DEF of a placed partition (top only)")
    args = parser.parse_args()

    report = Report()
    try:
        macros, sites = {}, {}
        for path in args.lef:
            read_lef(path, macros, sites)
        settings = read_settings(args.settings)
        design = read_def(args.def_file)
        units = design["units"]
        for component in design["components"].values():
            if component["master"] not in macros:
                raise CheckError(f"no LEF for master {component['master']}")
            if component["status"] not in ("PLACED", "FIXED", "COVER"):
                raise CheckError(f"{component['name']} is not placed")
        parts = {}
        for item in args.part:
            master, _, path = item.partition("=")
            parts[master] = read_def(path)
        print(f"{args.level}: {len(design['components'])} instances, {len(design['pins'])} pins, "
              f"{len(design['nets'])} nets in {args.def_file}")
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        report.result(False, "input", f"{type(error).__name__}: {error}")
        print(f"{report.passes} passed, {report.failures} failed")
        return 1

    checks = [
        ("utilization", lambda: check_utilization(report, args.level, design, macros, sites, parts, units)),
        ("keep-outs", lambda: check_keepouts(report, design, macros, sites, units)),
        ("pins", lambda: check_pins(report, args.level, design)),
        ("macro orientation", lambda: check_orientation(report, args.level, design, macros, units)),
        ("layers", lambda: check_layers(report, args.level, design, settings)),
        ("SLVT share", lambda: check_vt(report, design, macros)),
        ("scan chains", lambda: check_scan(report, design, macros)),
    ]
    if args.level == "chiffon_vtf":
        checks[1:1] = [("outline", lambda: check_outline(report, design, units)),
                       ("channels", lambda: check_channels(report, design, macros, units))]
    for name, check in checks:
        try:
            check()
        except (CheckError, KeyError, ValueError, IndexError, ZeroDivisionError) as error:
            report.result(False, name, f"{type(error).__name__}: {error}")
    print(f"{report.passes} passed, {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
