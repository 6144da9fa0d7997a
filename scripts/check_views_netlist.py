#!/usr/bin/env python3
"""Netlist checks of a hand-off level: ports, supplies and a wrapper for the timing view."""
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def result(ok, rule, detail):
    print(f"{'PASS' if ok else 'FAIL'} {rule}: {detail}")
    return 0 if ok else 1


def read_module(path, name):
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^module\s+" + re.escape(name) + r"\s*\(", text, re.M)
    if not start:
        raise ValueError(f"no module {name} in {path}")
    end = text.find("endmodule", start.end())
    if end < 0:
        raise ValueError(f"module {name} in {path} has no endmodule")
    header_end = text.index(");", start.end())
    ports = [port.strip() for port in text[start.end():header_end].split(",")]
    declarations = {}
    instances = {}
    for statement in text[header_end + 2:end].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"^(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)$", statement)
        if declaration:
            direction, _, high, low, port = declaration.groups()
            declarations[port] = (direction, None if high is None else (int(high), int(low)))
            continue
        if re.match(r"^(wire|assign|reg)\b", statement):
            continue
        instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise ValueError(f"unparsed statement in {path}: {statement[:80]}")
        cell, inst, body = instance.groups()
        instances[inst] = (cell, set(re.findall(r"\.(\w+)\s*\(", body)))
    return ports, declarations, instances


def bits(declarations):
    names = []
    for port, (_, width) in declarations.items():
        if width is None:
            names.append(port)
        else:
            high, low = width
            step = -1 if high >= low else 1
            names.extend(f"{port}[{index}]" for index in range(high, low + step, step))
    return sorted(names)


def main():
    level, plain_path, power_path, out_dir = sys.argv[1:5]
    failed = 0

    # PLAIN NETLIST
    ports, declarations, instances = read_module(plain_path, level)
    undeclared = [port for port in ports if port not in declarations]
    supplies = [port for port in ports if port in ("VDD", "VSS")]
    logic = [inst for inst, (cell, _) in instances.items() if not PHYSICAL.match(cell)]
    failed += result(not undeclared and not supplies and logic, f"netlist/{level}",
                     f"{len(ports)} ports, {len(instances)} instances ({len(logic)} logic), "
                     f"undeclared {undeclared[:3]}, supplies {supplies}")
    with open(f"{out_dir}/{level}_ports.txt", "w") as handle:
        handle.write("\n".join(bits(declarations)) + "\n")

    # WRAPPER FOR THE TIMING VIEW
    with open(f"{out_dir}/{level}_wrapper.v", "w") as handle:
        handle.write(f"module {level}_wrapper ({', '.join(ports)});\n")
        for port, (direction, width) in declarations.items():
            span = "" if width is None else f"[{width[0]}:{width[1]}] "
            handle.write(f"  {direction} {span}{port};\n")
        connections = ",\n    ".join(f".{port}({port})" for port in ports)
        handle.write(f"  {level} u_{level} (\n    {connections});\nendmodule\n")

    # NETLIST WITH SUPPLIES
    power_ports, power_declarations, power_instances = read_module(power_path, level)
    supply_ports = {port: power_declarations.get(port, ("missing",))[0] for port in ("VDD", "VSS")}
    unpowered = [inst for inst, (cell, pins) in power_instances.items() if not {"VDD", "VSS"} <= pins]
    lost = [inst for inst in instances if inst not in power_instances]
    failed += result(all(direction == "inout" for direction in supply_ports.values()) and not unpowered
                     and not lost and set(power_ports) - {"VDD", "VSS"} == set(ports),
                     f"power_netlist/{level}",
                     f"supply ports {supply_ports}, {len(power_instances)} instances, "
                     f"{len(unpowered)} without VDD and VSS {unpowered[:3]}, "
                     f"{len(lost)} of the plain netlist missing {lost[:3]}")
    return failed


if __name__ == "__main__":
    try:
        status = main()
    except (OSError, ValueError) as error:
        print(f"FAIL netlist_session: can't run: {error}")
        status = 1
    print(f"DONE {status}")
    sys.exit(1 if status else 0)
