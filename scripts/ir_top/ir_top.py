#!/usr/bin/env python3
"""Static drop of the top's supply grid under the whole block's current, fed at sign-off's M9 points."""
import argparse
import csv
import re
import sys
import time

import numpy
from scipy.sparse import coo_matrix
from scipy.sparse.csgraph import connected_components
from scipy.sparse.linalg import splu

ROUTING = {f"M{level}": level for level in range(1, 10)}
TIE_OHMS = 1e-4


class InputError(Exception):
    pass


# sign-off's resistance table

def read_ohms(path):
    """Per square for metal, per cut for vias, as sign-off's own IR script sets them on the database."""
    with open(path) as handle:
        for line in handle:
            if line.startswith("set ::so::ohms "):
                values = re.findall(r'"([^"]*)"', line)
                if len(values) % 2 or not values:
                    break
                return {values[i]: float(values[i + 1]) for i in range(0, len(values), 2)}
    raise InputError(f"{path}: no resistance table (set ::so::ohms)")


# DEF

def read_def(path, nets):
    units = None
    die = None
    vias = {}
    components = {}
    wires = {net: [] for net in nets}
    placed = {net: [] for net in nets}
    section = None
    net = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = float(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = [float(value) for value in re.findall(r"-?\d+", text)]
                    die = numbers
                elif re.match(r"^(VIAS|COMPONENTS|SPECIALNETS) \d+", text):
                    section = text.split()[0]
                    statement = ""
                elif text.startswith("NETS "):
                    break
                continue
            if text == f"END {section}":
                section = None
                continue
            statement += " " + text
            if section == "SPECIALNETS":
                if text.startswith("- "):
                    name = text.split()[1]
                    net = name if name in wires else None
                if net is not None and re.match(r"^\+ (RECT|POLYGON|VIA)\b", text):
                    raise InputError(f"{path}: special shape '{text}' is not read")
                if net is not None and re.match(r"^(\+ ROUTED|NEW|\+ FIXED|\+ COVER|\+ SHIELD)\b", text):
                    read_special(text, net, wires, placed, path)
                if text.endswith(";"):
                    statement = ""
                continue
            if not statement.rstrip().endswith(";"):
                continue
            if section == "VIAS":
                name, via = read_via(statement, path)
                vias[name] = via
            elif section == "COMPONENTS":
                match = re.match(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                if match:
                    components[match.group(1).replace("\\", "")] = (
                        match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
            statement = ""
    if units is None or die is None:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    for net in nets:
        if not wires[net]:
            raise InputError(f"{path}: no wires on special net {net}")
    scale = 1.0 / units
    for net in nets:
        wires[net] = [(layer, width * scale, [(x * scale, y * scale) for x, y in points])
                      for layer, width, points in wires[net]]
        placed[net] = [(name, x * scale, y * scale) for name, x, y in placed[net]]
    for via in vias.values():
        via["width"] *= scale
        via["height"] *= scale
    components = {name: (master, x * scale, y * scale, orient) for name, (master, x, y, orient) in components.items()}
    return {"die": [value * scale for value in die], "vias": vias, "components": components,
            "wires": wires, "placed": placed}


def read_special(text, net, wires, placed, path):
    match = re.match(r"^(?:\+ ROUTED|NEW|\+ FIXED|\+ COVER|\+ SHIELD \S+)\s+(\w+)\s+(\d+)(.*)$", text)
    if not match:
        raise InputError(f"{path}: cannot read special wire '{text}'")
    layer, width, rest = match.group(1), int(match.group(2)), match.group(3)
    rest = re.sub(r"\+ (SHAPE|STYLE) \S+", "", rest)
    rest = re.sub(r"\+ MASK \S+", "", rest).replace(";", "").strip()
    points = []
    via = None
    for token in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|(\S+)", rest):
        if token.group(3) is not None:
            if via is not None:
                raise InputError(f"{path}: two vias in '{text}'")
            via = token.group(3)
            continue
        x, y = token.group(1), token.group(2)
        if x == "*":
            x = points[-1][0]
        if y == "*":
            y = points[-1][1]
        points.append((int(x), int(y)))
    if layer not in ROUTING:
        raise InputError(f"{path}: special wire on unknown layer {layer}")
    if via is not None:
        if len(points) != 1:
            raise InputError(f"{path}: via with {len(points)} points in '{text}'")
        placed[net].append((via, *points[0]))
    elif len(points) >= 2 and width > 0:
        for first, second in zip(points, points[1:]):
            if first[0] != second[0] and first[1] != second[1]:
                raise InputError(f"{path}: diagonal wire in '{text}'")
            wires[net].append((layer, width, [first, second]))
    elif width > 0:
        raise InputError(f"{path}: cannot read special wire '{text}'")


def read_via(statement, path):
    text = statement.strip().rstrip(";")
    name = text.split()[1]
    if "+ VIARULE" in text:
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        cut = re.search(r"\+ CUTSIZE (\d+) (\d+)", text)
        spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", text)
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
        if not (layers and cut and spacing):
            raise InputError(f"{path}: cannot read via {name}")
        rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
        width = columns * int(cut.group(1)) + (columns - 1) * int(spacing.group(1))
        height = rows * int(cut.group(2)) + (rows - 1) * int(spacing.group(2))
        metals = sorted([layers.group(1), layers.group(3)], key=lambda layer: ROUTING.get(layer, 99))
        return name, {"bottom": metals[0], "cut": layers.group(2), "top": metals[1], "cuts": rows * columns,
                      "width": float(width), "height": float(height)}
    rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    metals = sorted({layer for layer, *_ in rects if layer in ROUTING}, key=ROUTING.get)
    cuts = [rect for rect in rects if rect[0] not in ROUTING]
    if len(metals) != 2 or not cuts:
        raise InputError(f"{path}: cannot read via {name}")
    xs = [int(value) for rect in cuts for value in (rect[1], rect[3])]
    ys = [int(value) for rect in cuts for value in (rect[2], rect[4])]
    return name, {"bottom": metals[0], "cut": cuts[0][0], "top": metals[1], "cuts": len(cuts),
                  "width": float(max(xs) - min(xs)), "height": float(max(ys) - min(ys))}


# LEF

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_lef_pins(path, macro, nets):
    pins = {net: [] for net in nets}
    size = None
    inside = False
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
            elif not inside:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1] if words[1] in pins else None
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                pins[pin].append((layer, *[float(value) for value in words[1:5]]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                break
    if size is None:
        raise InputError(f"{path}: no macro {macro}")
    for net in nets:
        if not pins[net]:
            raise InputError(f"{path}: {macro} has no {net} pin shapes")
    return size, pins


def orient_point(x, y, width, height, orient):
    table = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }
    if orient not in table:
        raise InputError(f"unknown orientation {orient}")
    return table[orient]


# partition runs

def read_partition_run(folder, net, volts):
    """Current into the partition through each M6 node, and its own worst drop behind ideal M6 pins."""
    currents = {}
    total = 0.0
    with open(f"{folder}/ir/{net}.current.csv", newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if not header or len(header) != 7 or header[-1] != "Current":
            raise InputError(f"{folder}/ir/{net}.current.csv: unexpected header")
        for row in rows:
            if len(row) != 7:
                raise InputError(f"{folder}/ir/{net}.current.csv: unreadable row {row}")
            layers = (row[0], row[3])
            if "M6" not in layers or layers[0] == layers[1]:
                continue
            other = layers[1] if layers[0] == "M6" else layers[0]
            if ROUTING.get(other, 99) > 6:
                continue
            at = 1 if layers[0] == "M6" else 4
            point = (round(float(row[at]), 4), round(float(row[at + 1]), 4))
            current = abs(float(row[6]))
            currents[point] = currents.get(point, 0.0) + current
            total += current
    power = None
    with open(f"{folder}/ir/{net}.log") as handle:
        for line in handle:
            if line.startswith("Total power"):
                power = float(line.split(":")[1].split()[0])
    if power is None:
        raise InputError(f"{folder}/ir/{net}.log: no total power")
    if power > 0 and abs(total * volts - power) > 0.01 * power:
        raise InputError(f"{folder}/ir/{net}.current.csv: M6 currents give {1e3 * total * volts:.2f} mW, "
                         f"the run's power is {1e3 * power:.2f} mW")
    worst = None
    with open(f"{folder}/ir/{net}.voltage.csv", newline="") as handle:
        for row in csv.DictReader(handle):
            try:
                voltage = float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                raise InputError(f"{folder}/ir/{net}.voltage.csv: unreadable row {row}")
            drop = volts - voltage if net == "VDD" else voltage
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"])
    if worst is None:
        raise InputError(f"{folder}/ir/{net}.voltage.csv: no rows")
    return currents, total, power, worst


def read_cell_powers(path, skip):
    powers = {}
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        if rows.fieldnames is None or not {"instance", "total_w"} <= set(rows.fieldnames):
            raise InputError(f"{path}: no instance and total_w columns")
        for row in rows:
            if row["instance"] in skip:
                continue
            try:
                power = float(row["total_w"])
            except (TypeError, ValueError):
                raise InputError(f"{path}: unreadable power of {row['instance']}")
            if power > 0:
                powers[row["instance"]] = power
    if not powers:
        raise InputError(f"{path}: no instance with power")
    return powers


def read_sources(path):
    sources = {}
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^\[power\]\s*$(.*?)(?=^\[|\Z)", text, re.S | re.M)
    if not section:
        raise InputError(f"{path}: no [power] section")
    for net, body in re.findall(r"^sources\.(\w+)\s*=\s*\[(.*?)^\]", section.group(1), re.S | re.M):
        sources[net] = [(layer, float(x), float(y))
                        for layer, x, y in re.findall(r'\[\s*"(\w+)"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]', body)]
    return sources


# network

class Grid:
    def __init__(self, ohms):
        self.ohms = ohms
        self.wires = []
        self.points = []
        self.nodes = {}
        self.names = []
        self.first = []
        self.second = []
        self.conductance = []
        self.long_vias = []

    def add_wire(self, layer, width, start, end, owner):
        horizontal = start[1] == end[1]
        if horizontal:
            low, high, across = min(start[0], end[0]), max(start[0], end[0]), start[1]
        else:
            low, high, across = min(start[1], end[1]), max(start[1], end[1]), start[0]
        self.wires.append({"layer": layer, "width": width, "horizontal": horizontal, "low": low, "high": high,
                           "across": across, "owner": owner})
        self.points.append({round(low, 4), round(high, 4)})
        return len(self.wires) - 1

    def index(self):
        """Wires of each layer in buckets across their direction, to find those under a point."""
        self.buckets = {}
        for number, wire in enumerate(self.wires):
            key = (wire["layer"], wire["horizontal"])
            self.buckets.setdefault(key, []).append(number)
        self.sorted = {}
        for key, numbers in self.buckets.items():
            numbers.sort(key=lambda number: self.wires[number]["across"] - self.wires[number]["width"] / 2)
            self.sorted[key] = numbers

    def under(self, layer, x, y, reach=0.0):
        found = []
        for horizontal in (True, False):
            for number in self.sorted.get((layer, horizontal), ()):
                wire = self.wires[number]
                across, along = (y, x) if horizontal else (x, y)
                half = wire["width"] / 2 + reach
                if wire["across"] - half > across:
                    break
                if abs(across - wire["across"]) <= half and wire["low"] - half <= along <= wire["high"] + half:
                    found.append(number)
        return found

    def attach(self, number, x, y):
        wire = self.wires[number]
        along = x if wire["horizontal"] else y
        along = round(min(max(along, wire["low"]), wire["high"]), 4)
        self.points[number].add(along)
        return (number, along)

    def node(self, key):
        if key not in self.nodes:
            self.nodes[key] = len(self.names)
            self.names.append(key)
        return self.nodes[key]

    def resistor(self, first, second, ohms):
        self.first.append(self.node(first))
        self.second.append(self.node(second))
        self.conductance.append(1.0 / max(ohms, TIE_OHMS))

    def close_wires(self):
        for number, wire in enumerate(self.wires):
            points = sorted(self.points[number])
            per_um = self.ohms[wire["layer"]] / wire["width"]
            for low, high in zip(points, points[1:]):
                self.resistor((number, low), (number, high), per_um * (high - low))
            if len(points) == 1:
                self.node((number, points[0]))

    def layer(self, key):
        return key[1] if key[0] == "pad" else self.wires[key[0]]["layer"]

    def owner(self, key):
        return "top" if key[0] == "pad" else self.wires[key[0]]["owner"]

    def location(self, key):
        if key[0] == "pad":
            return key[2], key[3]
        number, along = key
        wire = self.wires[number]
        return (along, wire["across"]) if wire["horizontal"] else (wire["across"], along)


def build(grid, design, net, pins, partitions, cell_points, lumped):
    vias = design["vias"]

    # top's own wires
    for layer, width, (start, end) in design["wires"][net]:
        grid.add_wire(layer, width, start, end, "top")

    # partitions' M6 pins, placed and oriented
    for instance, (master, run) in partitions.items():
        if instance not in design["components"]:
            raise InputError(f"{instance} is not in the DEF")
        _, origin_x, origin_y, orient = design["components"][instance]
        size, shapes = pins[master]
        for layer, x1, y1, x2, y2 in shapes[net]:
            corners = [orient_point(x, y, *size, orient) for x, y in ((x1, y1), (x2, y2))]
            xs = sorted(origin_x + corner[0] for corner in corners)
            ys = sorted(origin_y + corner[1] for corner in corners)
            if xs[1] - xs[0] >= ys[1] - ys[0]:
                middle = (ys[0] + ys[1]) / 2
                grid.add_wire(layer, ys[1] - ys[0], (xs[0], middle), (xs[1], middle), instance)
            else:
                middle = (xs[0] + xs[1]) / 2
                grid.add_wire(layer, xs[1] - xs[0], (middle, ys[0]), (middle, ys[1]), instance)
    grid.index()

    # vias
    missed = 0
    for name, x, y in design["placed"][net]:
        if name not in vias:
            raise InputError(f"via {name} is not defined in the DEF")
        via = vias[name]
        cut_ohms = grid.ohms[via["cut"]] / via["cuts"]
        lower = grid.under(via["bottom"], x, y)
        upper = grid.under(via["top"], x, y)
        if not lower and not upper:
            missed += 1
            continue
        long_side = max(via["width"], via["height"])
        if long_side > 2.0 and len(lower) == 1 and len(upper) == 1:
            # A rail-long V1 array ties the M1 and M2 rails along their whole length: join them at
            # every point either rail has, sharing the cuts evenly.
            bottom, top = lower[0], upper[0]
            if grid.wires[bottom]["horizontal"] != grid.wires[top]["horizontal"]:
                raise InputError(f"via {name} at ({x:.3f}, {y:.3f}) spans crossing wires")
            grid.long_vias.append((bottom, top, x, y, via, cut_ohms))
            continue
        # Stacked vias meet on landing pads where the layer has no wire (M3 and M4 here). A wide array
        # lands in thirds along each wire, so that a 1.6 um array on M7 feeds it over its whole width.
        # Overlapping wires of one layer are tied at the landing points.
        lands = []
        for numbers, layer in ((lower, via["bottom"]), (upper, via["top"])):
            if not numbers:
                lands.append([("pad", layer, round(x, 4), round(y, 4))])
                continue
            first = spread(grid, numbers[0], x, y, via)
            for other in numbers[1:]:
                for key, extra in zip(first, spread(grid, other, x, y, via)):
                    grid.resistor(key, extra, TIE_OHMS)
            lands.append(first)
        for bottom in lands[0]:
            for top in lands[1]:
                grid.resistor(bottom, top, cut_ohms * len(lands[0]) * len(lands[1]))
    if missed:
        raise InputError(f"{net}: {missed} vias touch no wire of the net")

    # cells on the M1 rails
    rails = {}
    for number, wire in enumerate(grid.wires):
        if wire["layer"] == "M1" and wire["horizontal"] and wire["owner"] == "top":
            rails.setdefault(round(wire["across"], 4), []).append(number)
    rail_rows = sorted(rails)
    injections = {}
    unplaced = 0
    for name, power, (x, y, width, height) in cell_points:
        candidates = [row for row in rail_rows if y - 0.01 <= row <= y + height + 0.01]
        middle = x + width / 2
        wire = None
        for row in candidates:
            for number in rails[row]:
                if grid.wires[number]["low"] - 0.01 <= middle <= grid.wires[number]["high"] + 0.01:
                    wire = number
        if wire is None:
            unplaced += 1
            continue
        key = grid.attach(wire, middle, 0.0)
        injections[key] = injections.get(key, 0.0) + power
    if unplaced:
        raise InputError(f"{net}: {unplaced} cells with power lie on no {net} rail")

    # partitions' currents on their pins
    partition_keys = {}
    for instance, (master, run) in partitions.items():
        _, origin_x, origin_y, orient = design["components"][instance]
        size, _ = pins[master]
        keys = []
        if lumped:
            # one terminal node, tied to every pin strap where it crosses the partition's centre line
            middle = ("pad", "lumped", instance, 0.0)
            for x1, y1, x2, y2 in (shape[1:] for shape in pins[master][1][net]):
                dx, dy = orient_point(size[0] / 2, (y1 + y2) / 2, *size, orient)
                wires = [number for number in grid.under("M6", origin_x + dx, origin_y + dy, reach=0.002)
                         if grid.wires[number]["owner"] == instance]
                grid.resistor(middle, grid.attach(wires[0], origin_x + dx, origin_y + dy), TIE_OHMS)
            injections[middle] = run["total"]
            partition_keys[instance] = []
            continue
        for (x, y), current in run["currents"].items():
            dx, dy = orient_point(x, y, *size, orient)
            wires = [number for number in grid.under("M6", origin_x + dx, origin_y + dy, reach=0.002)
                     if grid.wires[number]["owner"] == instance]
            if not wires:
                raise InputError(f"{instance} {net}: M6 current at ({x}, {y}) lies on none of its pins")
            key = grid.attach(wires[0], origin_x + dx, origin_y + dy)
            injections[key] = injections.get(key, 0.0) + current
            keys.append(key)
        partition_keys[instance] = keys
    return injections, partition_keys


def spread(grid, number, x, y, via):
    wire = grid.wires[number]
    extent = via["width"] if wire["horizontal"] else via["height"]
    offsets = (-extent / 3, 0.0, extent / 3) if extent > 0.5 else (0.0,)
    if wire["horizontal"]:
        return [grid.attach(number, x + offset, y) for offset in offsets]
    return [grid.attach(number, x, y + offset) for offset in offsets]


def finish_long_vias(grid):
    for bottom, top, x, y, via, cut_ohms in grid.long_vias:
        horizontal = grid.wires[bottom]["horizontal"]
        centre = x if horizontal else y
        half = (via["width"] if horizontal else via["height"]) / 2
        low, high = centre - half - 1e-3, centre + half + 1e-3
        shared = sorted(point for point in grid.points[bottom] | grid.points[top] if low <= point <= high)
        if not shared:
            continue
        for point in shared:
            grid.points[bottom].add(point)
            grid.points[top].add(point)
        for point in shared:
            grid.resistor((bottom, point), (top, point), cut_ohms * len(shared))


def solve(grid, injections, fixed, log):
    size = len(grid.names)
    first = numpy.array(grid.first)
    second = numpy.array(grid.second)
    conductance = numpy.array(grid.conductance)
    fixed_set = numpy.zeros(size, dtype=bool)
    fixed_set[list(fixed)] = True

    # every node with current must reach a feed point
    adjacency = coo_matrix((numpy.ones(len(first)), (first, second)), shape=(size, size))
    _, labels = connected_components(adjacency, directed=False)
    fed = set(labels[fixed_set])
    current = numpy.zeros(size)
    for key, amps in injections.items():
        current[grid.nodes[key]] += amps
    loose = [label for label in set(labels[current > 0]) if label not in fed]
    if loose:
        stranded = sum(current[labels == label].sum() for label in loose)
        raise InputError(f"{1e3 * stranded:.3f} mA drawn from wires that reach no feed point")
    keep = numpy.isin(labels, list(fed)) & ~fixed_set
    order = numpy.cumsum(keep) - 1
    diagonal = numpy.zeros(size)
    numpy.add.at(diagonal, first, conductance)
    numpy.add.at(diagonal, second, conductance)
    both = keep[first] & keep[second]
    rows = numpy.concatenate([order[first[both]], order[second[both]], order[keep]])
    columns = numpy.concatenate([order[second[both]], order[first[both]], order[keep]])
    values = numpy.concatenate([-conductance[both], -conductance[both], diagonal[keep]])
    unknowns = int(keep.sum())
    matrix = coo_matrix((values, (rows, columns)), shape=(unknowns, unknowns)).tocsc()
    rhs = current[keep]
    started = time.time()
    drop_kept = splu(matrix, permc_spec="COLAMD").solve(rhs)
    residual = numpy.abs(matrix @ drop_kept - rhs).max()
    if not numpy.all(numpy.isfinite(drop_kept)) or residual > 1e-6 * rhs.max():
        raise InputError(f"no converged solution (largest residual {residual:.3e} A)")
    log(f"{unknowns} nodes, {len(first)} resistors, solved in {time.time() - started:.1f} s, "
        f"largest residual {residual:.2e} A")
    drop = numpy.zeros(size)
    drop[keep] = drop_kept
    return drop


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration with the [power] sources")
    parser.add_argument("--top-run", required=True, help="the top's sign-off run (power and ir folders)")
    parser.add_argument("--partition", action="append", default=[],
                        help="MASTER=LEF=RUN_FOLDER, one for each hardened partition")
    parser.add_argument("--cell-lef", action="append", default=[])
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--top-limit", type=float, default=2.0)
    parser.add_argument("--total-limit", type=float, default=3.0)
    parser.add_argument("--nets", default="VDD,VSS")
    parser.add_argument("--pins", help="table of every partition pin strap")
    parser.add_argument("--lumped", action="store_true",
                        help="draw each partition's current at one pin node by its centre, as sign-off 1.6d does")
    parser.add_argument("--partition-scale", type=float, default=1.0,
                        help="scale of the partitions' currents (0 leaves the top's own cells alone)")
    args = parser.parse_args()
    nets = args.nets.split(",")
    prefix = "ir_top:"

    def log(message):
        print(f"{prefix} {message}", flush=True)

    failed = 0
    try:
        ohms = read_ohms(f"{args.top_run}/ir/{nets[0]}.tcl")
        log("resistances of sign-off's IR run: " + ", ".join(
            f"{layer} {ohms[layer]}" for layer in ("M5", "M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8")))
        sources = read_sources(args.config)
        design = read_def(args.def_file, nets)
        log(f"{args.def_file}: {len(design['components'])} instances, "
            + ", ".join(f"{net} {len(design['wires'][net])} wires and {len(design['placed'][net])} vias" for net in nets))
        pins = {}
        runs = {}
        for entry in args.partition:
            fields = entry.split("=")
            if len(fields) != 3:
                raise InputError(f"cannot read --partition {entry}")
            master, lef, folder = fields
            pins[master] = read_lef_pins(lef, master, nets)
            runs[master] = folder
            for net in nets:
                layers = sorted({shape[0] for shape in pins[master][1][net]})
                log(f"{master} {net} pins: {len(pins[master][1][net])} shapes on {', '.join(layers)}")
        instances = {name: master for name, (master, *_rest) in design["components"].items() if master in pins}
        if not instances:
            raise InputError("no partition instance in the DEF")
        powers = read_cell_powers(f"{args.top_run}/power/instances.tsv", set(instances))
        sizes = read_lef_sizes(args.cell_lef)
        cell_points = []
        for name, power in powers.items():
            if name not in design["components"]:
                raise InputError(f"{name} has power but is not in the DEF")
            master, x, y, orient = design["components"][name]
            if master not in sizes:
                raise InputError(f"no LEF size for {master} ({name})")
            width, height = sizes[master]
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            cell_points.append((name, power, (x, y, width, height)))
        top_power = sum(powers.values())
        log(f"top's own cells: {len(powers)} with power, {1e3 * top_power:.2f} mW from sign-off's instance powers")
    except (OSError, InputError, ValueError, KeyError) as error:
        print(f"{prefix} ERROR {error}")
        print(f"{prefix} FAIL (cannot run)")
        sys.exit(1)

    table = []
    for net in nets:
        try:
            if net not in sources or not sources[net]:
                raise InputError(f"{args.config}: no sources.{net}")
            partitions = {}
            for instance, master in sorted(instances.items()):
                currents, total, power, worst = read_partition_run(runs[master], net, args.volts)
                currents = {point: args.partition_scale * amps for point, amps in currents.items()}
                total *= args.partition_scale
                partitions[instance] = (master, {"currents": currents, "total": total, "worst": worst})
                log(f"{net} {instance} ({master}): {1e3 * total:.2f} mA on {len(currents)} M6 points, "
                    f"own worst {1e3 * worst[0]:.2f} mV at {worst[1]}")
            grid = Grid(ohms)
            cells = [(name, power / args.volts, box) for name, power, box in cell_points]
            injections, partition_keys = build(grid, design, net, pins, partitions, cells, args.lumped)
            finish_long_vias(grid)
            fixed = []
            grid_feeds = 0
            for layer, x, y in sources[net]:
                wires = [number for number in grid.under(layer, x, y) if grid.wires[number]["owner"] == "top"]
                if not wires:
                    raise InputError(f"{net} feed point {layer} ({x}, {y}) is on no wire of the net")
                # Sign-off feeds a square of the strap's width, so its thirds are held too.
                for number in wires:
                    width = grid.wires[number]["width"]
                    box = {"width": width, "height": width}
                    fixed.extend(spread(grid, number, x, y, box))
                grid_feeds += 1
            grid.close_wires()
            fixed_nodes = [grid.node(key) for key in fixed]
            total_current = sum(injections.values())
            log(f"{net}: {1e3 * total_current:.2f} mA drawn, fed at {grid_feeds} {sources[net][0][0]} points")
            drop = solve(grid, injections, fixed_nodes, log)
        except (OSError, InputError, ValueError, KeyError, RuntimeError) as error:
            print(f"{prefix} ERROR {net}: {error}")
            failed += 1
            continue

        # worst of the top
        worst = int(numpy.argmax(drop))
        x, y = grid.location(grid.names[worst])
        layer = grid.layer(grid.names[worst])
        percent = 100.0 * drop[worst] / args.volts
        verdict = "pass" if percent <= args.top_limit else "FAIL"
        failed += verdict == "FAIL"
        where = f"{layer} ({x:.3f}, {y:.3f})" if layer != "lumped" else f"the lumped node of {x}"
        log(f"{verdict} top {net} {1e3 * drop[worst]:.2f} mV {percent:.2f}% (limit {args.top_limit:.2f}%) at {where}")
        by_layer = {}
        for number, key in enumerate(grid.names):
            owner = "pins" if grid.owner(key) != "top" else grid.layer(key)
            by_layer[owner] = max(by_layer.get(owner, 0.0), drop[number])
        log(f"{net} worst by layer: " + ", ".join(
            f"{name} {1e3 * value:.2f}" for name, value in sorted(by_layer.items())) + " mV")

        # each partition pin strap: the top's drop there and the partition's own worst behind it
        for instance, (master, run) in partitions.items():
            if args.lumped:
                continue
            straps = {}
            for key in partition_keys[instance]:
                straps[key[0]] = max(straps.get(key[0], 0.0), drop[grid.nodes[key]])
            own = run["worst"][0]
            worst_strap = max(straps, key=straps.get)
            for number, value in straps.items():
                wire = grid.wires[number]
                table.append((net, instance, wire["layer"], wire["across"], value, own))
            top_drop = straps[worst_strap]
            percent = 100.0 * (top_drop + own) / args.volts
            verdict = "pass" if percent <= args.total_limit else "FAIL"
            failed += verdict == "FAIL"
            wire = grid.wires[worst_strap]
            axis = "y" if wire["horizontal"] else "x"
            log(f"{verdict} {instance} {net} {1e3 * top_drop:.2f} mV top + {1e3 * own:.2f} mV own = "
                f"{percent:.2f}% (limit {args.total_limit:.2f}%) at its {wire['layer']} pin {axis} {wire['across']:.3f}"
                f", {len(straps)} pins")

    if args.pins:
        with open(args.pins, "w") as handle:
            handle.write("net\tinstance\tlayer\tat_um\ttop_mv\town_mv\ttotal_pct\n")
            for net, instance, layer, across, value, own in table:
                handle.write(f"{net}\t{instance}\t{layer}\t{across:.3f}\t{1e3 * value:.3f}\t{1e3 * own:.3f}\t"
                             f"{100.0 * (value + own) / args.volts:.3f}\n")
    print(f"{prefix} PASS" if not failed else f"{prefix} FAIL ({failed} failed)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
