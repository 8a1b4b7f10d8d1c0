#!/usr/bin/env python3
"""The routing of named nets in a DEF, path by path, as Tcl lists for route_alone::load_wiring.

Each line is a net's name and its operations: 'path LAYER ROUTED', 'point X Y [EXT]',
'via NAME' and 'rect DX1 DY1 DX2 DY2'. A net that is missing, unrouted, or routed with a
statement that is not read here (a taper, a style, a virtual wire or a mask) stops the script.
"""
import argparse
import re
import sys


def net_statements(path, names):
    """Each named net's statement, from its '- name' to its ';'."""
    wanted = set(names)
    found = {}
    current = None
    with open(path) as def_file:
        in_nets = False
        for line in def_file:
            stripped = line.strip()
            if stripped.startswith("NETS "):
                in_nets = True
                continue
            if stripped.startswith("END NETS"):
                break
            if not in_nets:
                continue
            if current is None and stripped.startswith("- "):
                name = stripped.split()[1]
                if name in wanted:
                    current = name
                    found[name] = []
            if current is not None:
                found[current].append(stripped)
                if stripped.endswith(";"):
                    current = None
    return {name: " ".join(lines) for name, lines in found.items()}


def operations(name, statement):
    """The wiring operations of one net's statement."""
    match = re.search(r"\+ ROUTED (.*?)(?: \+ [A-Z]+ .*)? ;$", statement)
    if not match:
        sys.exit(f"net {name}: no ROUTED wiring in the DEF")
    tokens = re.findall(r"\(|\)|[^\s()]+", match.group(1))
    ops = []
    index = 0
    last = [None, None]
    expect_layer = True
    while index < len(tokens):
        token = tokens[index]
        if expect_layer:
            ops.append(f"{{path {token} ROUTED}}")
            expect_layer = False
            index += 1
            continue
        if token == "NEW":
            expect_layer = True
            index += 1
            continue
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if len(values) not in (2, 3):
                sys.exit(f"net {name}: point {' '.join(values)} is not read")
            for axis in range(2):
                if values[axis] == "*":
                    values[axis] = last[axis]
                last[axis] = values[axis]
            ops.append("{point " + " ".join(values) + "}")
            index = end + 1
            continue
        if token == "RECT":
            end = tokens.index(")", index)
            values = tokens[index + 2:end]
            if len(values) != 4:
                sys.exit(f"net {name}: rectangle {' '.join(values)} is not read")
            ops.append("{rect " + " ".join(values) + "}")
            index = end + 1
            continue
        if token in ("TAPER", "TAPERRULE", "STYLE", "VIRTUAL", "MASK", "SHAPE"):
            sys.exit(f"net {name}: {token} in its wiring is not read")
        ops.append(f"{{via {token}}}")
        index += 1
    return ops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("nets", nargs="+")
    args = parser.parse_args()
    statements = net_statements(args.def_file, args.nets)
    for name in args.nets:
        if name not in statements:
            sys.exit(f"net {name} is not in the DEF's NETS")
        print(f"{name} {{{' '.join(operations(name, statements[name]))}}}")


if __name__ == "__main__":
    main()
