#!/usr/bin/env python3
"""Fan-in cones of the new and changed registers of a resynthesized netlist, as Tcl data for the ECO.

Registers match by name without the synthesis suffix ($_DFF_P_ and the like). A register is brought into
the layout when it is new, or when its name matches a --changed pattern. Its cone is copied whole, from
its data pin back to registers, ports and macro pins, which the layout already has. Every register whose
cone differs in structure between the two synthesized netlists is counted. Synthesis maps the whole
design afresh, so that count is large and says little: equivalence of the ECO's netlist with the patched
RTL is the proof that no changed register was left out.
"""

import argparse
import fnmatch
import hashlib
import re
import sys
from pathlib import Path

IDENT = r"(?:\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*(?:\[[0-9]+\])?)"


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def register_base(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def is_register(master):
    return master.startswith(("DFF", "SDF", "ASYNC"))


def output_pins(master, macros):
    if master in macros:
        return macros[master]
    if is_register(master):
        return {"QN", "Q"}
    if master.startswith(("TIEHI", "TIELO")):
        return {"H", "L"}
    return {"Y", "CON", "SN"}


class Netlist:
    def __init__(self, path, macros):
        self.macros = macros
        text = Path(path).read_text()
        body = text[text.index(");") + 2:]
        self.inputs = set()
        self.outputs = set()
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?([^;]+);", body, re.M):
            for name in names.split(","):
                name = clean(name)
                if width:
                    high, low = map(int, re.findall(r"[0-9]+", width))
                    bits = [f"{name}[{bit}]" for bit in range(low, high + 1)]
                else:
                    bits = [name]
                (self.inputs if kind == "input" else self.outputs).update(bits)
        if re.search(r"^\s*assign\s", body, re.M):
            raise SystemExit(f"{path}: assign statements are not handled")
        self.cells = {}
        self.driver = {}
        self.loads = {}
        pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(" + IDENT + r")\s*\((.*?)\);", re.M | re.S)
        for master, name, pins in pattern.findall(body):
            if master in ("module", "input", "output", "wire"):
                continue
            name = clean(name)
            connections = {}
            for pin, expression in re.findall(r"\.([A-Za-z0-9_]+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", pins, re.S):
                expression = expression.strip()
                if not expression:
                    continue
                if expression.startswith("{"):
                    parts = [clean(part) for part in expression.strip("{} \n").split(",")]
                    width = len(parts)
                    for index, net in enumerate(parts):
                        connections[f"{pin}[{width - 1 - index}]"] = net
                else:
                    connections[pin] = clean(expression)
            self.cells[name] = (master, connections)
            outputs = output_pins(master, macros)
            for pin, net in connections.items():
                if pin.split("[")[0] in outputs:
                    if net in self.driver:
                        raise SystemExit(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.registers = {}
        for name, (master, _) in self.cells.items():
            if is_register(master):
                self.registers[register_base(name)] = name

    def leaf(self, net):
        """A cone's boundary: ('reg', base, pin), ('macro', inst, pin), ('port', name), or None for a gate."""
        if net in self.inputs:
            return ("port", net)
        if net not in self.driver:
            raise SystemExit(f"net {net} has no driver")
        inst, pin = self.driver[net]
        master = self.cells[inst][0]
        if is_register(master):
            return ("reg", register_base(inst), pin)
        if master in self.macros:
            return ("macro", inst, pin)
        return None

    def signature(self, net, memo):
        if net in memo:
            return memo[net]
        leaf = self.leaf(net)
        if leaf is not None:
            value = repr(leaf)
        else:
            memo[net] = "loop"
            inst, pin = self.driver[net]
            master, connections = self.cells[inst]
            if master.startswith(("BUF", "HB")):
                value = self.signature(connections["A"], memo)
                memo[net] = value
                return value
            parts = [re.sub(r"x[0-9p]+f?_ASAP7_75t_[A-Z]+$", "", master), pin]
            outputs = output_pins(master, self.macros)
            for input_pin in sorted(connections):
                if input_pin.split("[")[0] not in outputs:
                    parts.append(input_pin + "=" + self.signature(connections[input_pin], memo))
            value = hashlib.sha1("|".join(parts).encode()).hexdigest()
        memo[net] = value
        return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="the start's synthesized netlist")
    parser.add_argument("--new", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--changed", action="append", default=[], help="register name pattern to bring in")
    parser.add_argument("--macro", action="append", default=[], help="MASTER:PIN,PIN of a macro's outputs")
    parser.add_argument("--prefix", default="eco_", help="prefix of copied gates and their nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    macros = {}
    for entry in args.macro:
        master, pins = entry.split(":")
        macros[master] = set(pins.split(","))
    old = Netlist(args.old, macros)
    new = Netlist(args.new, macros)

    # Registers whose cones differ in structure
    old_memo, new_memo = {}, {}
    differs = []
    for base, name in sorted(new.registers.items()):
        if base not in old.registers:
            continue
        new_d = new.cells[name][1].get("D")
        old_d = old.cells[old.registers[base]][1].get("D")
        if new_d is None or old_d is None:
            continue
        if new.signature(new_d, new_memo) != old.signature(old_d, old_memo):
            differs.append(base)

    added = sorted(base for base in new.registers if base not in old.registers)
    removed = sorted(base for base in old.registers if base not in new.registers)
    changed = sorted(base for base in new.registers if base in old.registers
                     and any(fnmatch.fnmatchcase(base, pattern) for pattern in args.changed))
    unexplained = sorted(set(differs) - set(changed))

    # Cones, from each target register's data pins back to the boundary
    targets = added + changed
    gates = []
    seen = set()
    nets = {}
    stack = []
    for base in targets:
        name = new.registers[base]
        master, connections = new.cells[name]
        for pin, net in connections.items():
            if pin not in ("CLK", "QN", "Q"):
                stack.append(net)
    while stack:
        net = stack.pop()
        if net in nets:
            continue
        leaf = new.leaf(net)
        nets[net] = leaf
        if leaf is not None:
            continue
        inst, _ = new.driver[net]
        if inst in seen:
            continue
        seen.add(inst)
        gates.append(inst)
        master, connections = new.cells[inst]
        for pin, net_in in connections.items():
            if pin.split("[")[0] not in output_pins(master, macros):
                stack.append(net_in)

    def reference(net):
        leaf = nets.get(net)
        if leaf is None:
            return f"new {args.prefix}{net}"
        if leaf[0] == "reg":
            if leaf[1] in added:
                return f"new {args.prefix}{net}"
            return f"reg {{{leaf[1]}}} {leaf[2]}"
        if leaf[0] == "macro":
            return f"macro {leaf[1]} {{{leaf[2]}}}"
        return f"port {{{leaf[1]}}}"

    lines = ["# Generated by scripts/eco_cones.py from the two synthesized netlists; do not edit."]
    lines.append(f"set eco_added_registers {len(added)}")
    lines.append(f"set eco_changed_registers {len(changed)}")
    lines.append("set eco_cells {")
    for base in added:
        name = new.registers[base]
        lines.append(f"  {{{{{name}}} {new.cells[name][0]} register}}")
    for inst in sorted(gates):
        lines.append(f"  {{{{{args.prefix}{inst}}} {new.cells[inst][0]} gate}}")
    lines.append("}")
    # Pins: instance, pin, and the net as 'new NAME', 'reg BASE PIN', 'macro INST PIN' or 'port NAME'
    lines.append("set eco_pins {")
    for base in added:
        name = new.registers[base]
        for pin, net in sorted(new.cells[name][1].items()):
            if pin == "CLK":
                continue
            if pin in ("QN", "Q"):
                lines.append(f"  {{{{{name}}} {pin} {{new {args.prefix}{net}}}}}")
            else:
                lines.append(f"  {{{{{name}}} {pin} {{{reference(net)}}}}}")
    for inst in sorted(gates):
        master, connections = new.cells[inst]
        for pin, net in sorted(connections.items()):
            if pin.split("[")[0] in output_pins(master, macros):
                lines.append(f"  {{{{{args.prefix}{inst}}} {pin} {{new {args.prefix}{net}}}}}")
            else:
                lines.append(f"  {{{{{args.prefix}{inst}}} {pin} {{{reference(net)}}}}}")
    lines.append("}")
    # Changed registers keep their cell; their data pins move to the new cones
    lines.append("set eco_rewired {")
    for base in changed:
        name = new.registers[base]
        for pin, net in sorted(new.cells[name][1].items()):
            if pin in ("CLK", "QN", "Q"):
                continue
            lines.append(f"  {{{{{base}}} {pin} {{{reference(net)}}}}}")
    lines.append("}")
    Path(args.out).write_text("\n".join(lines) + "\n")

    print(f"eco cones: {len(added)} registers added, {len(changed)} changed, {len(removed)} removed, "
          f"{len(gates)} gates in their cones")
    print(f"eco cones: {len(differs)} registers differ in structure, {len(unexplained)} of them outside the changed set")
    for base in removed:
        print(f"  removed: {base}")
    return 1 if removed else 0


if __name__ == "__main__":
    sys.exit(main())
