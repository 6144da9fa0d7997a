#!/usr/bin/env python3
"""Corner order of a level's timing views.

usage: check_views_corners.py LEVEL SLOW_LIB TYPICAL_LIB FAST_LIB

Each view must be written with its own corner alone. A view written in a session that had
the slow corner loaded as well takes the slow clock-to-output, so the largest clock-to-output
delay must fall strictly from the slow to the typical to the fast view.
"""
import re
import sys

EDGE_ARC = re.compile(r"timing_type\s*:\s*\"?(rising_edge|falling_edge)\"?\s*;")
TABLE = re.compile(r"\b(cell_rise|cell_fall)\s*\([^)]*\)\s*\{(.*?)\}", re.S)
VALUES = re.compile(r"values\s*\((.*?)\)\s*;", re.S)
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def result(ok, rule, detail):
    print(f"{'PASS' if ok else 'FAIL'} {rule}: {detail}")
    return 0 if ok else 1


def timing_groups(text):
    """Body of every timing () group, found by brace depth."""
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
            position += 1
        yield text[match.end():position - 1]


def clock_to_output(path):
    """Largest delay of any clock-edge arc, and the number of such arcs."""
    with open(path) as handle:
        text = handle.read()
    largest = None
    arcs = 0
    for group in timing_groups(text):
        if not EDGE_ARC.search(group):
            continue
        arcs += 1
        for _, table in TABLE.findall(group):
            for values in VALUES.findall(table):
                for number in NUMBER.findall(values):
                    value = float(number)
                    largest = value if largest is None else max(largest, value)
    return largest, arcs


def main():
    if len(sys.argv) != 5:
        print(__doc__)
        return 2
    level = sys.argv[1]
    failed = 0
    delays = {}
    for role, path in zip(("slow", "typical", "fast"), sys.argv[2:5]):
        largest, arcs = clock_to_output(path)
        ok = largest is not None and arcs > 0
        failed += result(ok, f"clock_to_output/{level}/{role}",
                         f"{arcs} clock-edge arcs, largest delay {largest} in {path}")
        if ok:
            delays[role] = largest
    if len(delays) == 3:
        ordered = delays["slow"] > delays["typical"] > delays["fast"]
        failed += result(ordered, f"corner_order/{level}",
                         "largest clock-to-output slow %g, typical %g, fast %g"
                         % (delays["slow"], delays["typical"], delays["fast"]))
    else:
        failed += result(False, f"corner_order/{level}", "not every view has a clock-edge arc")
    print(f"DONE {failed}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
