import re

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
HEADER = re.compile(r"module\s+(" + IDENTIFIER + r")\s*(?:\((.*)\))?\s*$", re.S)
DECLARATION = re.compile(r"(input|output|inout|wire)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?(.*)$", re.S)
INSTANCE = re.compile(r"(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\s*\.(" + IDENTIFIER + r")\s*\(", re.S)
CONSTANT = re.compile(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)$")
SELECT = re.compile(r"(" + IDENTIFIER + r")\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]$")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []  # (direction, name, msb, lsb), msb None for a scalar
        self.widths = {}  # bus name: (msb, lsb)
        self.instances = []  # (cell, name, {pin: [bit nets, most significant first]})

    def port_bits(self, direction=None):
        bits = []
        for kind, name, msb, lsb in self.ports:
            if direction is None or kind == direction:
                bits += bus_bits(name, msb, lsb)
        return bits


def bus_bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def split_top_level(text, separator=","):
    parts = []
    depth = 0
    start = 0
    escaped = False
    for i, char in enumerate(text):
        if escaped:
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
        elif char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:i])
            start = i + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


# Bit nets of a connection, most significant first. A constant bit is "1'b0" or "1'b1".
def expression_bits(module, text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{") and text.endswith("}"):
        bits = []
        for part in split_top_level(text[1:-1]):
            bits += expression_bits(module, part)
        return bits
    constant = CONSTANT.match(text)
    if constant:
        width, base, digits = int(constant.group(1)), constant.group(2), constant.group(3).replace("_", "")
        if base == "h":
            digits = "".join(format(int(digit, 16), "04b") for digit in digits)
        digits = digits.rjust(width, "0")[-width:]
        return ["1'b" + digit.lower() for digit in digits]
    if text.startswith("\\"):
        # An escaped bus name keeps its bit select after the space that ends the name.
        name, _, rest = text.partition(" ")
        select = re.fullmatch(r"\s*\[(\d+)(?::(\d+))?\]\s*", rest)
        if select:
            high = int(select.group(1))
            return bus_bits(name, high, high if select.group(2) is None else int(select.group(2)))
        return [name]
    select = SELECT.match(text)
    if select:
        name, high, low = select.group(1), int(select.group(2)), select.group(3)
        return bus_bits(name, high, high if low is None else int(low))
    if re.fullmatch(IDENTIFIER, text):
        if text in module.widths:
            return bus_bits(text, *module.widths[text])
        return [text]
    raise NetlistError("%s: unparsed connection %.60s" % (module.name, text))


def connections(module, body):
    pins = {}
    position = 0
    while position < len(body) and body[position:].strip():
        pin = PIN.match(body, position)
        if not pin:
            raise NetlistError("%s: unparsed pin list at %.60s" % (module.name, body[position:]))
        depth = 1
        index = pin.end()
        escaped = False
        while depth:
            if index >= len(body):
                raise NetlistError("%s: unbalanced pin %s" % (module.name, pin.group(1)))
            char = body[index]
            if escaped:
                escaped = not char.isspace()
            elif char == "\\":
                escaped = True
            elif char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            index += 1
        pins[pin.group(1)] = body[pin.end():index - 1]
        position = index
        rest = re.match(r"\s*,?", body[position:])
        position += rest.end()
    return pins


def statements(text):
    current = []
    escaped = False
    start = 0
    for i, char in enumerate(text):
        if escaped:
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
        elif char == ";":
            current.append(text[start:i].strip())
            start = i + 1
    tail = text[start:].strip()
    if tail:
        current.append(tail)
    return current


def read(paths):
    modules = {}
    for path in paths:
        try:
            text = strip_comments(open(path).read())
        except OSError as error:
            raise NetlistError("cannot read %s: %s" % (path, error))
        module = None
        pending = []
        for statement in statements(text):
            while statement.startswith("endmodule"):
                if module is None:
                    raise NetlistError("%s: endmodule without a module" % path)
                finish(module, pending)
                module = None
                pending = []
                statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
            if statement.startswith("module"):
                header = HEADER.match(statement)
                if not header:
                    raise NetlistError("%s: unparsed module header %.60s" % (path, statement))
                module = Module(header.group(1))
                modules[module.name] = module
                continue
            if module is None:
                raise NetlistError("%s: statement outside a module: %.60s" % (path, statement))
            if statement.startswith("assign") or statement.startswith("always"):
                raise NetlistError("%s: %s is not a gate netlist statement: %.60s"
                                   % (path, module.name, statement))
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, _, high, low, names = declaration.groups()
                msb = None if high is None else int(high)
                lsb = None if low is None else int(low)
                for name in split_top_level(names):
                    name = name.split()[0] if name.startswith("\\") else name
                    if msb is not None:
                        module.widths[name] = (msb, lsb)
                    if kind != "wire":
                        module.ports.append((kind, name, msb, lsb))
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise NetlistError("%s: unparsed statement in %s: %.60s" % (path, module.name, statement))
            pending.append(instance.groups())
        if module is not None:
            raise NetlistError("%s: module %s has no endmodule" % (path, module.name))
    if not modules:
        raise NetlistError("no module in %s" % " ".join(paths))
    return modules


# Connections are expanded once every wire of the module is declared.
def finish(module, pending):
    for cell, name, body in pending:
        pins = {}
        for pin, text in connections(module, body).items():
            pins[pin] = expression_bits(module, text)
        module.instances.append((cell, name.split()[0], pins))
