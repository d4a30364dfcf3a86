#!/usr/bin/env python3
"""Check a level's hand-off timing models of one mode: a file for every corner, each at the kit's voltage and
temperature of that corner, one cell whose pins are exactly the LEF's signal pins, and timing arcs on every
port group named. Writes a table of the arcs by group and corner."""

import argparse
import gzip
import re
import sys

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []


def parse(text):
    tokens = [token for token in TOKEN.findall(text)
              if token.strip() and not token.startswith("/*") and token != "\\\n"]
    position = 0

    def arguments():
        nonlocal position
        values = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(tokens[position].strip('"'))
            position += 1
        position += 1
        return values

    def group_body(group):
        nonlocal position
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                group.attributes[name] = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                args = arguments()
                if tokens[position] == "{":
                    position += 1
                    child = Group(name, args)
                    group_body(child)
                    group.groups.append(child)
                else:
                    group.attributes.setdefault(name, args)
                    if tokens[position] == ";":
                        position += 1
            else:
                raise ValueError(f"unexpected '{tokens[position]}' after '{name}'")
        position += 1

    root = Group("file", [])
    try:
        while position < len(tokens):
            name = tokens[position]
            position += 1
            args = arguments()
            if tokens[position] != "{":
                raise ValueError(f"'{name}' is no group")
            position += 1
            group = Group(name, args)
            group_body(group)
            root.groups.append(group)
    except IndexError:
        raise ValueError("the file ends inside a group") from None
    return root


def kit_conditions(path):
    opener = gzip.open if path.endswith(".gz") else open
    found = {}
    with opener(path, "rt") as stream:
        for line in stream:
            match = re.match(r"\s*(nom_voltage|nom_temperature)\s*:\s*([-0-9.eE+]+)", line)
            if match:
                found[match.group(1)] = float(match.group(2))
            if len(found) == 2:
                return found
    raise ValueError(f"{path} gives no nominal voltage and temperature")


def lef_signal_pins(path):
    pins = set()
    with open(path) as stream:
        text = stream.read()
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        if not re.search(r"USE\s+(POWER|GROUND)\s*;", match.group(2)):
            pins.add(match.group(1))
    if not pins:
        raise ValueError(f"{path} has no signal pins")
    return pins


def cell_pins(cell):
    """Pins by name, with each pin's timing groups, including pins inside bus groups."""
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.args[0]] = [arc for arc in group.groups if arc.kind == "timing"]
        elif group.kind == "bus":
            for member in group.groups:
                if member.kind == "pin":
                    pins[member.args[0]] = [arc for arc in member.groups if arc.kind == "timing"]
    return pins


def first_value(arc, tables):
    """Largest first table entry (smallest slew and load) over the named tables of an arc"""
    values = []
    for table in arc.groups:
        if table.kind in tables and "values" in table.attributes:
            values.append(float(table.attributes["values"][0].split(",")[0]))
    return max(values) if values else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="CORNER=FILE for every corner")
    parser.add_argument("--kit", nargs="+", required=True, help="CORNER=FILE, a kit library of that corner")
    parser.add_argument("--group", nargs="+", required=True, help="port name prefixes that must have arcs")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    faults = []
    lines = [f"{args.cell} {args.mode}: pins with arcs / pins, setup, hold and output arcs, and the largest first "
             "table entry (ps) of each kind"]
    kit = dict(item.split("=", 1) for item in args.kit)
    models = dict(item.split("=", 1) for item in args.liberty)
    try:
        ports = lef_signal_pins(args.lef)
    except (OSError, ValueError) as error:
        print(f"FAIL liberty: {error}")
        return 1

    for corner in kit:
        if corner not in models:
            faults.append(f"no model for corner {corner}")
            continue
        path = models[corner]
        try:
            with open(path) as stream:
                text = stream.read()
            if not text.strip():
                raise ValueError("the file is empty")
            root = parse(text)
            expected = kit_conditions(kit[corner])
        except (OSError, ValueError) as error:
            faults.append(f"{corner} {path}: {error}")
            continue
        libraries = [group for group in root.groups if group.kind == "library"]
        if len(libraries) != 1:
            faults.append(f"{corner} {path}: {len(libraries)} library groups")
            continue
        library = libraries[0]
        name = f"{args.cell}_{args.mode}_{corner.lower()}"
        if library.args != [name]:
            faults.append(f"{corner} {path}: library {' '.join(library.args)}, expected {name}")
        for key, value in expected.items():
            if key not in library.attributes or abs(float(library.attributes[key]) - value) > 1e-6:
                faults.append(f"{corner} {path}: {key} {library.attributes.get(key, 'missing')}, "
                              f"the kit's {corner} gives {value:g}")
        cells = [group for group in library.groups if group.kind == "cell"]
        if [cell.args for cell in cells] != [[args.cell]]:
            faults.append(f"{corner} {path}: cells {[cell.args for cell in cells]}, expected one {args.cell}")
            continue
        pins = cell_pins(cells[0])
        absent = sorted(ports - set(pins))
        extra = sorted(set(pins) - ports)
        if absent:
            faults.append(f"{corner} {path}: {len(absent)} ports of the LEF missing: {' '.join(absent[:8])}")
        if extra:
            faults.append(f"{corner} {path}: {len(extra)} pins not in the LEF: {' '.join(extra[:8])}")

        lines.append(f"{corner}")
        for prefix in args.group:
            members = sorted(port for port in ports if port.startswith(prefix))
            timed = [port for port in members if pins.get(port)]
            if not members:
                faults.append(f"{corner} {path}: the LEF has no {prefix} ports")
                continue
            if not timed:
                faults.append(f"{corner} {path}: port group {prefix} has no timing arcs")
            arcs = [arc for port in members for arc in pins.get(port, [])]
            kinds = {}
            for arc in arcs:
                kind = arc.attributes.get("timing_type", "combinational")
                kind = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "output"}.get(kind, kind)
                kinds.setdefault(kind, []).append(arc)
            cells = []
            for kind, tables in (("setup", {"rise_constraint", "fall_constraint"}),
                                 ("hold", {"rise_constraint", "fall_constraint"}),
                                 ("output", {"cell_rise", "cell_fall"})):
                found = [first_value(arc, tables) for arc in kinds.get(kind, [])]
                found = [value for value in found if value is not None]
                worst = f"{max(found):.1f}" if found else "-"
                cells.append(f"{kind} {len(kinds.get(kind, []))} ({worst})")
            lines.append(f"  {prefix:<10} {len(timed)}/{len(members)}  " + "  ".join(cells))
            untimed = sorted(set(members) - set(timed))
            if untimed and timed:
                lines.append(f"  {'':<10} without arcs: {' '.join(untimed[:12])}{' ...' if len(untimed) > 12 else ''}")

    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for fault in faults:
        print(f"FAIL liberty: {fault}")
    if faults:
        return 1
    print(f"PASS liberty {args.cell} {args.mode}: {' '.join(kit)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
