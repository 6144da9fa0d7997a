import collections
import math
import re

from scan_shift_netlist import NetlistError, bus_bits

FLOP = re.compile(r"^SDF([HL])x")
LATCH = re.compile(r"^D([HL])Lx")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
GATE = re.compile(r"^ICGx")
PASS = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV|NAND|NOR|AOI|OAI|XNOR)")
SEARCH_DEPTH = 16


# Output pins of the kit's cells, the macro models and the netlist's own modules
class Cells:
    def __init__(self):
        self.outputs = {}

    def add_models(self, path):
        text = re.sub(r"//[^\n]*", " ", open(path).read())
        for name, header, body in re.findall(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\))?\s*\((.*?)\)\s*;(.*?)\bendmodule\b",
                                             text, re.S):
            outputs = self.outputs.setdefault(name, set())
            if re.search(r"\b(input|output|inout)\b", header):
                direction = None
                for port in header.split(","):
                    words = re.sub(r"\[[^\]]*\]", " ", port).split()
                    if words and words[0] in ("input", "output", "inout"):
                        direction = words[0]
                    if words and direction == "output":
                        outputs.add(words[-1])
            else:
                for names in re.findall(r"^\s*output\b([^;]*);", body, re.M):
                    names = re.sub(r"\b(logic|wire|reg)\b|\[[^\]]*\]", " ", names)
                    outputs.update(re.findall(r"\w+", names))

    def add_modules(self, modules):
        for module in modules.values():
            self.outputs[module.name] = {name for kind, name, msb, lsb in module.ports if kind == "output"}

    def known(self, cell):
        return cell in self.outputs

    def is_output(self, cell, pin):
        return pin in self.outputs.get(cell, ())


# Driver and loads of every bit net of one module
class View:
    def __init__(self, module, modules, cells):
        self.module = module
        self.modules = modules
        self.inputs = set(module.port_bits("input"))
        self.outputs = set(module.port_bits("output"))
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for index, (cell, name, pins) in enumerate(module.instances):
            if not cells.known(cell):
                if pins:
                    raise NetlistError("%s: no model gives the pins of %s (%s)" % (module.name, cell, name))
                continue
            for pin, bits in pins.items():
                names = self.instance_pin_names(cell, pin, bits, name)
                for pin_name, net in zip(names, bits):
                    if net.startswith("1'b"):
                        continue
                    if cells.is_output(cell, pin):
                        if net in self.driver:
                            raise NetlistError("%s: net %s has two drivers" % (module.name, net))
                        self.driver[net] = (index, pin_name)
                    else:
                        self.loads[net].append((index, pin_name))

    def instance_pin_names(self, cell, pin, bits, name):
        if cell not in self.modules:
            if len(bits) == 1:
                return [pin]
            return ["%s[%d]" % (pin, i) for i in range(len(bits) - 1, -1, -1)]
        for kind, port, msb, lsb in self.modules[cell].ports:
            if port == pin:
                names = bus_bits(port, msb, lsb)
                if len(names) != len(bits):
                    raise NetlistError("%s: %s.%s has %d bits, %s has %d" % (self.module.name, name, pin,
                                                                          len(bits), port, len(names)))
                return names
        raise NetlistError("%s: %s has no port %s" % (self.module.name, cell, pin))

    def instance(self, index):
        return self.module.instances[index]

    def pin_net(self, index, pin):
        cell, name, pins = self.module.instances[index]
        base = pin.split("[")[0]
        bits = pins.get(base)
        if not bits:
            return None
        names = self.instance_pin_names(cell, base, bits, name)
        return bits[names.index(pin)]


class Design:
    def __init__(self, modules, top, cells, clock_preference):
        self.modules = modules
        self.top = top
        self.cells = cells
        self.clock_preference = clock_preference
        self.views = {}
        self.clock_memo = {}
        self.segment_memo = {}

    def view(self, name):
        if name not in self.views:
            self.views[name] = View(self.modules[name], self.modules, self.cells)
        return self.views[name]

    # CLOCKS
    # The clock port of a module that a net comes from, and whether it arrives inverted.
    # Where several clock ports meet, as at the write clock mux, the preferred one wins.
    def clock_source(self, module_name, net, depth=0):
        key = (module_name, net)
        if key in self.clock_memo:
            return self.clock_memo[key]
        view = self.view(module_name)
        result = (None, 0)
        if depth > 60 or net is None or net.startswith("1'b"):
            return result
        if net in view.inputs:
            result = (net, 0)
        elif net in view.driver:
            index, pin = view.driver[net]
            cell, name, pins = view.instance(index)
            if GATE.match(cell):
                result = self.clock_source(module_name, view.pin_net(index, "CLK"), depth + 1)
            elif cell in self.modules or REGISTER.match(cell):
                result = (None, 0)
            else:
                found = {}
                for input_pin, bits in pins.items():
                    if self.cells.is_output(cell, input_pin) or not bits:
                        continue
                    source, inverted = self.clock_source(module_name, bits[0], depth + 1)
                    if source is not None and source not in found:
                        found[source] = inverted ^ bool(INVERTING.match(cell))
                if found:
                    chosen = sorted(found, key=self.preference)[0]
                    result = (chosen, found[chosen])
        self.clock_memo[key] = result
        return result

    def preference(self, port):
        for rank, pattern in enumerate(self.clock_preference):
            if re.fullmatch(pattern, port.split("[")[0]):
                return (rank, port)
        return (len(self.clock_preference), port)

    def element_clock(self, module_name, index):
        view = self.view(module_name)
        return self.clock_source(module_name, view.pin_net(index, "CLK"))

    # CHAINS
    # Scan loads of a net, through buffers and inverters: (kind, instance, pin, inversions).
    def scan_loads(self, module_name, net, scan_in, scan_out):
        view = self.view(module_name)
        found = []
        frontier = [(net, 0)]
        seen = set()
        for depth in range(SEARCH_DEPTH):
            following = []
            for current, inversions in frontier:
                if current in seen:
                    continue
                seen.add(current)
                if current in view.outputs and current.split("[")[0] == scan_out:
                    found.append(("end", None, current, inversions))
                for index, pin in view.loads.get(current, ()):
                    cell, name, pins = view.instance(index)
                    if pin == "SI" and FLOP.match(cell):
                        found.append(("flop", index, pin, inversions))
                    elif pin == "D" and LATCH.match(cell):
                        found.append(("latch", index, pin, inversions))
                    elif cell in self.modules and pin.split("[")[0] == scan_in:
                        found.append(("block", index, pin, inversions))
                    elif pin == "A" and PASS.match(cell):
                        output = view.pin_net(index, "Y")
                        if output is not None:
                            following.append((output, inversions + bool(INVERTING.match(cell))))
            frontier = following
            if not frontier:
                break
        return found

    # Flops and latches of one chain from a scan input port bit to a scan output port bit,
    # with the parity of the inversions on the way. A block's segment is traced in its own
    # module and its clocks are followed up to the ports of this one.
    def trace(self, module_name, start, scan_in="scan_in", scan_out="scan_out"):
        key = (module_name, start)
        if key in self.segment_memo:
            return self.segment_memo[key]
        view = self.view(module_name)
        elements = []
        inversions = 0
        net = start
        visited = set()
        while True:
            loads = self.scan_loads(module_name, net, scan_in, scan_out)
            if not loads:
                raise ChainError("breaks after %d elements: net %s reaches no scan input" % (len(elements), net),
                                 elements)
            if len(loads) > 1:
                names = ", ".join(describe(view, load) for load in loads[:4])
                raise ChainError("forks after %d elements at net %s: %s" % (len(elements), net, names), elements)
            kind, index, pin, passed = loads[0]
            inversions += passed
            if kind == "end":
                result = {"elements": elements, "inversions": inversions, "end": pin}
                self.segment_memo[key] = result
                return result
            if index in visited:
                raise ChainError("loops back to %s" % view.instance(index)[1], elements)
            visited.add(index)
            cell, name, pins = view.instance(index)
            if kind == "block":
                inner = self.trace(cell, pin, scan_in, scan_out)
                for element in inner["elements"]:
                    element = dict(element)
                    element["path"] = [name] + element["path"]
                    if element["clock"]:
                        clock, flipped = self.clock_source(module_name, view.pin_net(index, element["clock"]))
                        element["clock"] = clock
                        element["inverted"] ^= flipped
                    elements.append(element)
                inversions += inner["inversions"]
                net = view.pin_net(index, inner["end"])
                if net is None:
                    raise ChainError("leaves %s at %s, which is not connected" % (name, inner["end"]), elements)
                continue
            clock, inverted = self.element_clock(module_name, index)
            edge_cell = (FLOP if kind == "flop" else LATCH).match(cell).group(1)
            elements.append({"path": [name], "cell": cell, "kind": kind, "clock": clock,
                             "inverted": inverted, "cell_edge": edge_cell})
            if kind == "flop":
                inversions += 1
                net = view.pin_net(index, "QN")
            else:
                net = view.pin_net(index, "Q")
            if net is None:
                raise ChainError("stops at %s, whose output is not connected" % name, elements)


class ChainError(Exception):
    def __init__(self, message, elements):
        Exception.__init__(self, message)
        self.elements = elements


def describe(view, load):
    kind, index, pin, inversions = load
    if kind == "end":
        return "port %s" % pin
    return "%s.%s" % (view.instance(index)[1], pin)


# EDGES
# Phase of the shared shift clock, in periods after its rising edge, at which a flop takes
# data or a latch opens. DLL is transparent while its clock is low, DHL while it is high.
def phase(element):
    return 0.5 if (element["cell_edge"] == "L") != bool(element["inverted"]) else 0.0


# Shift cycles from scan_in to scan_out with every clock port in phase. Times are in
# periods from the rising edge after which a bit is driven: the bench drives scan_in at 0.2
# and samples scan_out at 0.3 of a period. A flop takes the first active edge after the
# data arrive. A latch passes data while open, and otherwise at its next opening.
def shift_cycles(elements):
    time = 0.2
    for element in elements:
        edge = phase(element)
        if element["kind"] == "flop":
            time = math.floor(time - edge) + 1 + edge
        else:
            position = (time - edge) % 1.0
            if position >= 0.5:
                time += 1.0 - position
    return math.ceil(time - 0.3 - 1e-9)


def edge_name(element):
    return "fall" if phase(element) else "rise"
