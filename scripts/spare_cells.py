import re

PREFIX = "spare_"

# Output pins of the kit's standard cells
KIT_OUTPUTS = {"Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK"}
KIT_CELL = re.compile(r".*_ASAP7_75t_(R|L|SL|SRAM)$")
TOKEN = re.compile(r"(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)(\s*\[[^\]]*\])?")


def plain_name(name):
    return name[1:] if name.startswith("\\") else name


def is_spare(name):
    return plain_name(name).startswith(PREFIX)


def kit_output(cell, pin):
    if KIT_CELL.match(cell):
        return pin in KIT_OUTPUTS
    return None


# Net names in a connection's text, with the bus name of each selected bit
def connection_nets(text):
    nets = []
    if isinstance(text, (list, tuple)):
        for bit in text:
            if not bit.startswith("1'b"):
                nets.append(bit.strip())
        return nets
    for escaped, name, select in TOKEN.findall(re.sub(r"\d+'[bhd][0-9a-fA-FxXzZ_]+", " ", text)):
        if escaped:
            nets.append(escaped.strip())
        elif select and ":" not in select:
            nets.append(name + select.replace(" ", ""))
        else:
            nets.append(name)
    return nets


def bus_name(net):
    return net.split("[")[0] if not net.startswith("\\") else net


# Unused spares of one module, and every spare_ cell of it: a spare is unused when each of
# its output nets has no load, or only loads on the inputs of other unused spares. The set
# starts with every spare and drops those that drive a load outside it until none changes.
# A pin whose direction is_output cannot give (None) counts as a load, and so does a port.
# Pins map to the connection's text or to its list of bit nets.
def unused(instances, is_output, ports=()):
    connections = {}
    for index, (cell, name, pins) in enumerate(instances):
        for pin, text in pins.items():
            direction = is_output(cell, pin)
            for net in connection_nets(text):
                connections.setdefault(net, []).append((index, pin, direction))
    port_names = set()
    for port in ports:
        port_names.add(port)
        port_names.add(bus_name(port))

    spares = {index for index, (cell, name, pins) in enumerate(instances) if is_spare(name)}
    # A spare whose pins are not all known is judged as a cell.
    driven = {}
    candidates = set()
    for index in spares:
        cell, name, pins = instances[index]
        directions = {pin: is_output(cell, pin) for pin in pins}
        if None in directions.values():
            continue
        driven[index] = [net for pin, text in pins.items() if directions[pin] for net in connection_nets(text)]
        candidates.add(index)

    def drives_load(index):
        for net in driven[index]:
            if net in port_names or bus_name(net) in port_names:
                return True
            # a whole bus connected by its name loads each of its bits
            whole = connections.get(bus_name(net), []) if bus_name(net) != net else []
            for other, pin, direction in connections.get(net, []) + whole:
                if direction is True or (direction is False and other in candidates):
                    continue
                return True
        return False

    changed = True
    while changed:
        loaded = {index for index in candidates if drives_load(index)}
        candidates -= loaded
        changed = bool(loaded)
    return {instances[index][1] for index in candidates}, {instances[index][1] for index in spares}


def count_line(left_out, total):
    return "spares left out: %d (of %d spare_ cells)" % (left_out, total)
