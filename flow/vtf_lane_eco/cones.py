"""Patch of a frozen layout with the logic cones that changed between two syntheses of its RTL"""

import argparse
import fnmatch
import gzip
import hashlib
import re
import sys
from collections import defaultdict

CELL_SUFFIX = re.compile(r"x[0-9p]+f?_ASAP7_75t_[A-Z]+$")
REGISTER = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
TIES = {"TIEHI", "TIELO"}
INVERTER = "INVx1_ASAP7_75t_L"


def function_of(cell):
    return CELL_SUFFIX.sub("", cell)


def read_lef_pins(paths):
    """Pin directions of every macro of the LEF files: {cell: {pin: 'INPUT' | 'OUTPUT' | 'SUPPLY'}}"""
    pins = {}
    for path in paths:
        cell = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = words[1]
                pins[cell] = {}
            elif words[0] == "PIN" and cell:
                pin = words[1]
                pins[cell][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin:
                pins[cell][pin] = "OUTPUT" if words[1] == "OUTPUT" else "INPUT"
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                pins[cell][pin] = "SUPPLY"
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == cell:
                    cell = None
    return pins


def identifier(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


class Netlist:
    """A flat gate-level netlist: instances, their pins' nets, ports, and each net's driver and loads."""

    def __init__(self, path, lef_pins):
        self.cells = {}
        self.pins = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = defaultdict(list)
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", open(path).read(), flags=re.S)
        for statement in self._statements(text):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output"):
                self._ports(keyword, words[1])
            elif keyword in ("module", "wire", "endmodule", "inout"):
                continue
            elif keyword == "assign":
                raise SystemExit(f"cones: {path}: assign statements are not read ({statement[:60]})")
            else:
                self._instance(keyword, words[1], lef_pins, path)
        for net in list(self.loads):
            self.loads[net].sort()

    @staticmethod
    def _statements(text):
        # Escaped identifiers may hold ';' in principle; here they hold none, so split plainly.
        for statement in text.split(";"):
            statement = statement.strip()
            if statement.startswith("module"):
                statement = statement[statement.find(")") + 1:].strip()
            yield statement

    def _ports(self, direction, text):
        match = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", text, re.S)
        if match:
            high, low = int(match.group(1)), int(match.group(2))
            names = [name.strip() for name in match.group(3).split(",")]
            bits = [f"{name}[{bit}]" for name in names for bit in range(min(low, high), max(low, high) + 1)]
        else:
            bits = [name.strip() for name in text.split(",")]
        target = self.inputs if direction == "input" else self.outputs
        for bit in bits:
            target.add(identifier(bit))
            if direction == "input":
                self.driver[identifier(bit)] = ("<port>", identifier(bit))

    def _instance(self, cell, text, lef_pins, path):
        if text.startswith("\\"):
            end = re.search(r"\s", text).start()
            name, rest = text[1:end], text[end:]
        else:
            name, rest = text.split(None, 1)
        rest = rest.strip()
        if not rest.startswith("(") or not rest.endswith(")"):
            raise SystemExit(f"cones: {path}: cannot read instance {name}")
        if cell not in lef_pins:
            raise SystemExit(f"cones: {path}: no LEF for cell {cell} of {name}")
        directions = lef_pins[cell]
        self.cells[name] = cell
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", rest[1:-1], re.S):
            if not expression:
                continue
            if expression.startswith("{"):
                nets = [identifier(net) for net in expression[1:-1].split(",")]
                bits = {f"{pin}[{len(nets) - 1 - index}]": net for index, net in enumerate(nets)}
            else:
                bits = {pin: identifier(expression)}
            for bit, net in bits.items():
                direction = directions.get(bit, directions.get(pin))
                if direction is None:
                    raise SystemExit(f"cones: {path}: {cell} has no pin {bit}")
                if direction == "SUPPLY":
                    continue
                pins[bit] = net
                if direction == "OUTPUT":
                    self.driver[net] = (name, bit)
                else:
                    self.loads[net].append((name, bit))
        self.pins[name] = pins

    def kind(self, name):
        cell = self.cells[name]
        if REGISTER.match(cell):
            return "register"
        if CLOCK_GATE.match(cell):
            return "clock_gate"
        if function_of(cell) in TIES:
            return "tie"
        if not CELL_SUFFIX.search(cell):
            return "macro"
        return "gate"

    def input_pins(self, name, lef_pins):
        directions = lef_pins[self.cells[name]]
        return sorted(pin for pin in self.pins[name]
                      if directions.get(pin, directions.get(pin.split("[")[0])) == "INPUT")


class Functions:
    """Output functions of the standard cells from their Liberty, as Python expressions on patterns"""

    def __init__(self, paths):
        self.code = {}
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            cell = pin = None
            with opener(path, "rt") as handle:
                for line in handle:
                    match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                    if match:
                        cell, pin = match.group(1), None
                        continue
                    match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                    if match:
                        pin = match.group(1)
                        continue
                    match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                    if match and cell and pin:
                        self.code[(cell, pin)] = self._compile(match.group(1))

    @staticmethod
    def _compile(function):
        tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", function)
        position = 0

        def peek():
            return tokens[position] if position < len(tokens) else None

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        def primary():
            token = take()
            if token == "!":
                return f"(MASK ^ {primary()})"
            if token == "(":
                inner = either()
                if take() != ")":
                    raise SystemExit(f"cones: cannot read the function {function}")
                result = f"({inner})"
            elif token in ("0", "1"):
                result = "0" if token == "0" else "MASK"
            else:
                result = f"pins['{token}']"
            while peek() == "'":
                take()
                result = f"(MASK ^ {result})"
            return result

        def both():
            result = primary()
            while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
                if peek() in ("*", "&"):
                    take()
                result = f"({result} & {primary()})"
            return result

        def exclusive():
            result = both()
            while peek() == "^":
                take()
                result = f"({result} ^ {both()})"
            return result

        def either():
            result = exclusive()
            while peek() in ("+", "|"):
                take()
                result = f"({result} | {exclusive()})"
            return result

        text = either()
        if position != len(tokens):
            raise SystemExit(f"cones: cannot read the function {function}")
        return compile(text, function, "eval")


PATTERN_BYTES = 256
MASK = (1 << (8 * PATTERN_BYTES)) - 1


def pattern(name):
    return int.from_bytes(b"".join(hashlib.blake2b(f"{name}/{part}".encode(), digest_size=64).digest()
                                              for part in range(PATTERN_BYTES // 64)), "big")


# Synthesis restructures logic far from an RTL change, so cones are compared by function, not by gates:
# every net gets its values over 2,048 random patterns at registers, memories, clock gates and input ports,
# each drawn from the source's name, so that nets of one function get one signature in every netlist. Equal
# signatures are not a proof. The ECO's equivalence checks settle it on the final netlist.
class Signatures:
    def __init__(self, functions, lef_pins):
        self.functions = functions
        self.lef_pins = lef_pins

    def of_netlist(self, netlist):
        values = {}
        for start in list(netlist.driver) + list(netlist.loads):
            stack = [start]
            while stack:
                net = stack[-1]
                if net in values:
                    stack.pop()
                    continue
                name, pin = netlist.driver.get(net, (None, None))
                if name is None:
                    values[net] = 0
                elif name == "<port>":
                    values[net] = pattern(f"port {pin}")
                elif netlist.kind(name) in ("register", "macro", "clock_gate"):
                    values[net] = pattern(f"{netlist.kind(name)} {name} {pin}")
                else:
                    inputs = {input_pin: netlist.pins[name][input_pin] for input_pin in netlist.input_pins(name, self.lef_pins)}
                    missing = [source for source in inputs.values() if source not in values]
                    if missing:
                        stack.extend(missing)
                        if len(stack) > 4 * len(netlist.cells) + 10:
                            raise SystemExit("cones: a combinational loop")
                        continue
                    code = self.functions.code.get((netlist.cells[name], pin))
                    if code is None:
                        raise SystemExit(f"cones: no Liberty function for {netlist.cells[name]}/{pin}")
                    values[net] = eval(code, {"MASK": MASK}, {"pins": {key: values[source] for key, source in inputs.items()}}) & MASK
                stack.pop()
        return values


def endpoints(netlist, values, lef_pins, skip_pins=("CLK", "SE", "SI")):
    """Value at the data inputs of registers, at clock gates, memories and output ports"""
    result = {}
    for name in netlist.cells:
        kind = netlist.kind(name)
        if kind in ("register", "clock_gate", "macro"):
            for pin in netlist.input_pins(name, lef_pins):
                if kind == "register" and pin in skip_pins or kind != "register" and pin in ("CLK", "clk"):
                    continue
                result[(name, pin)] = values.get(netlist.pins[name][pin], 0)
    for port in netlist.outputs:
        result[("<port>", port)] = values.get(port, 0)
    return result


class Patch:
    def __init__(self, patched, layout, lef_pins, patched_values, layout_values):
        self.patched, self.layout = patched, layout
        self.lef_pins = lef_pins
        self.patched_values = patched_values
        self.by_value = defaultdict(list)
        for net, value in layout_values.items():
            reference = self.layout_reference(net)
            if reference:
                self.by_value[value].append(reference)
        # Logic before buffers, so that no new cone hangs behind a hold buffer
        for references in self.by_value.values():
            references.sort(key=lambda item: (item[0] == "port_net", item[0] == "pin" and self.is_buffer(item[1]), item))
        self.new_cells = []
        self.new_nets = []
        self.connections = []
        self.clocks = []
        self.built = {}
        self.reused = 0
        self.inverted = 0

    def is_buffer(self, name):
        return function_of(self.layout.cells[name]) == "BUF"

    def layout_reference(self, net):
        name, pin = self.layout.driver.get(net, (None, None))
        if name is None:
            return None
        if name == "<port>":
            return ("port_net", pin)
        if self.layout.kind(name) == "clock_gate":
            return None
        return ("pin", name, pin)

    def new_cell(self, name, cell):
        self.new_cells.append((name, cell))
        return name

    def new_net(self):
        net = f"eco_net_{len(self.new_nets)}"
        self.new_nets.append(net)
        return ("new", net)

    def net_for(self, net):
        """A layout net that carries the patched netlist's net, found by value or built from its cone"""
        if net in self.built:
            return self.built[net]
        value = self.patched_values[net]
        name, pin = self.patched.driver.get(net, (None, None))
        new_register = name not in (None, "<port>") and self.patched.kind(name) == "register" \
            and name not in self.layout.cells
        reference = None
        # A signature of all zeros or all ones may be a rare function rather than a constant, so such a net
        # is always built from the patched netlist.
        constant = value in (0, MASK)
        if not new_register and not constant and self.by_value.get(value):
            reference = self.by_value[value][0]
            self.reused += 1
        elif not new_register and not constant and self.by_value.get(MASK ^ value):
            inverter = self.new_cell(f"eco_cell_{len(self.new_cells)}", INVERTER)
            reference = self.new_net()
            self.connections.append((inverter, "A", self.by_value[MASK ^ value][0]))
            self.connections.append((inverter, "Y", reference))
            self.inverted += 1
        elif name is None:
            raise SystemExit(f"cones: patched net {net} has no driver")
        elif name == "<port>":
            raise SystemExit(f"cones: port {pin} has no net in the layout")
        elif function_of(self.patched.cells[name]) == "BUF":
            reference = self.net_for(self.patched.pins[name]["A"])
        else:
            reference = self._build(name)[pin]
        self.built[net] = reference
        return reference

    def _build(self, name):
        """A copy of a patched cell in the layout; returns its output pins' net references"""
        cell = self.patched.cells[name]
        kind = self.patched.kind(name)
        new_name = self.new_cell(name if kind == "register" else f"eco_cell_{len(self.new_cells)}", cell)
        outputs = {}
        for pin in self.patched.pins[name]:
            if self.lef_pins[cell].get(pin) == "OUTPUT":
                outputs[pin] = self.new_net()
                self.connections.append((new_name, pin, outputs[pin]))
                self.built[self.patched.pins[name][pin]] = outputs[pin]
        for pin in self.patched.input_pins(name, self.lef_pins):
            if kind == "register" and pin == "CLK":
                self.clocks.append((new_name, pin, self.clock_siblings(name)))
                continue
            self.connections.append((new_name, pin, self.net_for(self.patched.pins[name][pin])))
        return outputs

    def clock_siblings(self, name):
        """Registers of the layout that the patched netlist clocks from the same net"""
        clock = self.patched.pins[name]["CLK"]
        siblings = [load for load, pin in self.patched.loads[clock]
                    if pin == "CLK" and load in self.layout.cells and load != name
                    and self.layout.kind(load) == "register"]
        if not siblings:
            raise SystemExit(f"cones: no register of the layout shares the clock of {name}")
        return siblings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="frozen synthesized netlist")
    parser.add_argument("--patched", required=True, help="patched synthesized netlist")
    parser.add_argument("--layout", required=True, help="netlist of the frozen layout (no fill)")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--inserted", action="append", default=[], help="output ports that layout rewires (scan)")
    parser.add_argument("--output", required=True, help="Tcl patch")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lef_pins = read_lef_pins(arguments.lef)
    signatures = Signatures(Functions(arguments.liberty), lef_pins)
    frozen = Netlist(arguments.frozen, lef_pins)
    patched = Netlist(arguments.patched, lef_pins)
    layout = Netlist(arguments.layout, lef_pins)
    frozen_values = signatures.of_netlist(frozen)
    patched_values = signatures.of_netlist(patched)
    layout_values = signatures.of_netlist(layout)

    def inserted(end):
        return end[0] == "<port>" and any(fnmatch.fnmatch(end[1], pattern) for pattern in arguments.inserted)

    frozen_ends = endpoints(frozen, frozen_values, lef_pins, skip_pins=("CLK",))
    patched_ends = endpoints(patched, patched_values, lef_pins, skip_pins=("CLK",))
    layout_ends = endpoints(layout, layout_values, lef_pins)

    # The layout must do what the frozen synthesis does, or the patch would be built on the wrong base.
    differ = sorted(end for end, value in frozen_ends.items()
                    if not inserted(end) and (end not in layout_ends or layout_ends[end] != value))
    if differ:
        for end in differ[:20]:
            print(f"cones: the layout differs from the frozen synthesis at {end[0]}/{end[1]}")
        raise SystemExit(f"cones: {len(differ)} endpoints of the layout differ from the frozen synthesis")

    sequential = ("register", "clock_gate", "macro")
    frozen_state = {name for name in frozen.cells if frozen.kind(name) in sequential}
    patched_state = {name for name in patched.cells if patched.kind(name) in sequential}
    added = sorted(patched_state - frozen_state)
    removed = sorted(frozen_state - patched_state)
    for name in added:
        if patched.kind(name) != "register":
            raise SystemExit(f"cones: {name} is new, and only registers may be added")
    for name in removed:
        if frozen.kind(name) != "register" or name not in layout.cells:
            raise SystemExit(f"cones: {name} is gone, and only registers of the layout may be removed")
    changed = sorted(end for end in patched_ends
                     if end in frozen_ends and patched_ends[end] != frozen_ends[end] and not inserted(end))
    clock_changed = sorted((name, "CLK") for name in patched_state & frozen_state
                           if patched.kind(name) == "register"
                           and signatures_of_clock(patched, patched_values, name) != signatures_of_clock(frozen, frozen_values, name))

    patch = Patch(patched, layout, lef_pins, patched_values, layout_values)
    for name in added:
        output = next(pin for pin in patched.pins[name] if lef_pins[patched.cells[name]].get(pin) == "OUTPUT")
        patch.net_for(patched.pins[name][output])
    reconnections = []
    for name, pin in changed:
        if name == "<port>":
            raise SystemExit(f"cones: output port {pin} changed; ports are not patched")
        reconnections.append((name, pin, patch.net_for(patched.pins[name][pin])))
    for name, pin in clock_changed:
        patch.clocks.append((name, pin, patch.clock_siblings(name)))

    # sweep: layout cells whose outputs nobody reads once the endpoints are moved
    loads = {net: len(members) for net, members in layout.loads.items()}
    for port in layout.outputs:
        loads[port] = loads.get(port, 0) + 1
    for name, pin, _ in reconnections + [(name, pin, None) for name, pin, _ in patch.clocks if name in layout.cells]:
        loads[layout.pins[name][pin]] -= 1
    for _, _, item in patch.connections + reconnections:
        if item[0] == "pin":
            net = layout.pins[item[1]][item[2]]
            loads[net] = loads.get(net, 0) + 1
        elif item[0] == "port_net":
            loads[item[1]] = loads.get(item[1], 0) + 1
    dead = set(removed)
    for name in removed:
        for pin in layout.input_pins(name, lef_pins):
            loads[layout.pins[name][pin]] -= 1
    queue = [net for net, count in loads.items() if count == 0]
    while queue:
        net = queue.pop()
        name, _ = layout.driver.get(net, (None, None))
        if name in (None, "<port>") or name in dead or layout.kind(name) not in ("gate", "tie"):
            continue
        outputs = [pin for pin in layout.pins[name] if pin not in layout.input_pins(name, lef_pins)]
        if any(loads.get(layout.pins[name][pin], 0) for pin in outputs):
            continue
        dead.add(name)
        for pin in layout.input_pins(name, lef_pins):
            source = layout.pins[name][pin]
            loads[source] -= 1
            if loads[source] == 0:
                queue.append(source)

    # A removed register's output may still lead to scan inputs, through buffers and inverters; those links
    # take its own scan input.
    def scan_only(load, pin):
        if pin == "SI" or load.startswith("scan_out_buffer"):
            return True
        if function_of(layout.cells[load]) not in ("BUF", "INV"):
            return False
        below = [item for item in layout.loads.get(layout.pins[load]["Y"], []) if item[0] not in dead]
        return bool(below) and all(scan_only(*item) for item in below)

    # The new link starts at the first live net before the removed flop, past other removed flops and the dead
    # buffers between them. Inverters passed must come in pairs, or the chain's polarity would change, so an
    # odd count goes one live inverter further back.
    def live_source(net):
        inverters = 0
        while True:
            driver, pin = layout.driver.get(net, (None, None))
            if driver is None:
                raise SystemExit(f"cones: scan net {net} has no driver")
            if driver == "<port>" or driver not in dead and (inverters % 2 == 0 or layout.kind(driver) != "gate"):
                return net, inverters
            if layout.kind(driver) == "register":
                net = layout.pins[driver]["SI"]
            elif function_of(layout.cells[driver]) in ("BUF", "INV"):
                inverters += function_of(layout.cells[driver]) == "INV"
                net = layout.pins[driver]["A"]
            else:
                raise SystemExit(f"cones: the scan link into {driver} passes a removed {layout.cells[driver]}")

    relinks = []
    for name in removed:
        for load, pin in layout.loads.get(layout.pins[name]["QN"], []):
            if load in dead:
                continue
            if not scan_only(load, pin):
                raise SystemExit(f"cones: {load}/{pin} still reads removed register {name}")
            source, inverters = live_source(layout.pins[name]["SI"])
            if inverters % 2:
                raise SystemExit(f"cones: the scan link around {name} would lose an inverter")
            relinks.append((load, pin, patch.layout_reference(source)))

    def reference(item):
        return "{" + " ".join("{" + word + "}" for word in item) + "}"

    with open(arguments.output, "w") as out:
        out.write("# written by flow/vtf_lane_eco/cones.py\n")
        out.write("set eco_new_cells {\n" + "".join(f"  {{{{{name}}} {cell}}}\n" for name, cell in patch.new_cells) + "}\n")
        out.write("set eco_new_nets {\n" + "".join(f"  {net}\n" for net in patch.new_nets) + "}\n")
        for variable, rows in (("eco_connections", patch.connections), ("eco_reconnections", reconnections),
                               ("eco_relinks", relinks)):
            out.write(f"set {variable} {{\n")
            for name, pin, item in rows:
                out.write(f"  {{{{{name}}} {{{pin}}} {reference(item)}}}\n")
            out.write("}\n")
        out.write("set eco_clocks {\n")
        for name, pin, siblings in patch.clocks:
            out.write(f"  {{{{{name}}} {pin} {{" + " ".join(f"{{{sibling}}}" for sibling in siblings) + "}}\n")
        out.write("}\n")
        out.write("set eco_removed {\n" + "".join(f"  {{{name}}}\n" for name in sorted(dead)) + "}\n")

    figures = [
        ("registers in the frozen synthesis", sum(1 for name in frozen.cells if frozen.kind(name) == "register")),
        ("registers in the patched synthesis", sum(1 for name in patched.cells if patched.kind(name) == "register")),
        ("endpoints whose cone changed", len(changed)),
        ("registers whose clock changed", len(clock_changed)),
        ("registers added", len(added)),
        ("registers removed", len(removed)),
        ("cells added", len(patch.new_cells)),
        ("nets of the layout reused", patch.reused),
        ("nets reused through an inverter", patch.inverted),
        ("cells removed", len(dead)),
        ("scan links moved", len(relinks)),
    ]
    with open(arguments.report, "w") as report:
        for label, number in figures:
            report.write(f"cones: {number} {label}\n")
        for name, pin in changed + clock_changed:
            report.write(f"changed {name}/{pin}\n")
        for name in added:
            report.write(f"added {name}\n")
        for name in removed:
            report.write(f"removed {name}\n")
        for name, cell in patch.new_cells:
            report.write(f"new {name} {cell}\n")
        for name in sorted(dead):
            report.write(f"swept {name} {layout.cells[name]}\n")
    for label, number in figures:
        print(f"cones: {number} {label}")


def signatures_of_clock(netlist, values, name):
    return values.get(netlist.pins[name].get("CLK"), 0)


if __name__ == "__main__":
    sys.exit(main())
