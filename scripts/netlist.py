import re
import sys

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\s*\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)\s*(,|$)", re.S)
DECLARATION = re.compile(r"\s*(input|output|inout|wire)\b(.*)$", re.S)
RANGE = re.compile(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.instances = []  # (cell, name, {pin: net})


def declared_names(text):
    bits = []
    width = RANGE.search(text)
    names = RANGE.sub("", text)
    for name in re.findall(IDENTIFIER, names):
        if width:
            high, low = int(width.group(1)), int(width.group(2))
            step = 1 if high >= low else -1
            bits += ["%s[%d]" % (name, i) for i in range(low, high + step, step)]
        else:
            bits.append(name)
    return bits


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read(paths):
    modules = {}
    order = []
    for path in paths:
        try:
            text = strip_comments(open(path).read())
        except OSError as error:
            raise NetlistError("cannot read %s: %s" % (path, error))
        module = None
        for statement in text.split(";"):
            statement = statement.strip()
            if statement.startswith("endmodule"):
                module = None
                statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
            if statement.startswith("module"):
                name = statement.split()[1].split("(")[0]
                module = Module(name)
                modules[name] = module
                order.append(name)
                continue
            if module is None:
                raise NetlistError("%s: statement outside a module: %.60s" % (path, statement))
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, names = declaration.groups()
                if kind in ("input", "inout"):
                    module.inputs.update(declared_names(names))
                if kind in ("output", "inout"):
                    module.outputs.update(declared_names(names))
                continue
            if statement.startswith("assign"):
                raise NetlistError("%s: assign statements are not handled: %.60s" % (path, statement))
            instance = INSTANCE.match(statement)
            if not instance:
                raise NetlistError("%s: unparsed statement: %.60s" % (path, statement))
            cell, name, body = instance.groups()
            pins = {}
            position = 0
            while position < len(body):
                connection = CONNECTION.match(body, position)
                if not connection:
                    raise NetlistError("%s: unparsed connection of %s: %.60s" % (path, name, body[position:]))
                pins[connection.group(1)] = connection.group(2).strip()
                position = connection.end()
            module.instances.append((cell, name.strip(), pins))
    if not order:
        raise NetlistError("no module in %s" % " ".join(paths))
    return modules, order


# Copies of each module under the top, which must hold every module read
def copies(modules, top):
    counts = {top: 1}
    for cell, instance, pins in modules[top].instances:
        if cell in modules:
            counts[cell] = counts.get(cell, 0) + 1
    for name in modules:
        if name not in counts:
            raise NetlistError("module %s is not instantiated in %s" % (name, top))
    return counts


def fail(message):
    print("error: %s" % message, file=sys.stderr)
    sys.exit(1)
