#!/usr/bin/env python3
"""Spare cell groups of one level: count, cells, grid, placement, tie nets and the pins that ECOs have used."""

import argparse
import bisect
import re
import sys
from collections import Counter
from pathlib import Path

GROUP_CELLS = {
    "flop0": "SDFHx1_ASAP7_75t_R", "flop1": "SDFHx1_ASAP7_75t_R",
    "inv0": "INVx1_ASAP7_75t_R", "inv1": "INVx1_ASAP7_75t_R",
    "buf0": "BUFx2_ASAP7_75t_R", "buf1": "BUFx2_ASAP7_75t_R",
    "nand0": "NAND2x1_ASAP7_75t_R", "nand1": "NAND2x1_ASAP7_75t_R",
    "nor0": "NOR2x1_ASAP7_75t_R", "nor1": "NOR2x1_ASAP7_75t_R",
    "aoi": "AOI22x1_ASAP7_75t_R", "oai": "OAI22x1_ASAP7_75t_R",
    "xor": "XOR2x2_ASAP7_75t_R", "ao": "AO22x1_ASAP7_75t_R",
    "tie0": "TIELOx1_ASAP7_75t_R", "tie1": "TIELOx1_ASAP7_75t_R",
}
TIES = ("tie0", "tie1")
TIE_FANOUT = 17
SPARE_NAME = re.compile(r"^spare_(g\d+)_(\w+)$")
ROTATED = {"E", "W", "FE", "FW"}


class SpareError(Exception):
    pass


def read_lef(paths):
    """Cell sizes, and each cell's signal pins with their direction."""
    sizes = {}
    pins = {}
    for path in paths:
        cell = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                cell = words[1]
                pins[cell] = {}
            elif cell and words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                sizes[cell] = (float(words[1]), float(words[3].rstrip(";")))
            elif cell and words[0] == "PIN" and len(words) >= 2:
                pin = words[1]
                pins[cell][pin] = {"direction": None, "use": "SIGNAL"}
            elif cell and pin and words[0] == "DIRECTION":
                pins[cell][pin]["direction"] = words[1].rstrip(";")
            elif cell and pin and words[0] == "USE":
                pins[cell][pin]["use"] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) >= 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == cell:
                    cell = None
    if not sizes:
        raise SpareError("no cell sizes in the LEF files")
    signal = {cell: {name: pin["direction"] for name, pin in cell_pins.items()
                     if pin["use"] not in ("POWER", "GROUND")} for cell, cell_pins in pins.items()}
    return sizes, signal


def section(text, name):
    match = re.search(rf"^\s*{name} (\d+) ;(.*?)^\s*END {name}", text, re.S | re.M)
    if not match:
        raise SpareError(f"DEF has no {name} section")
    return match.group(2)


def read_def(path):
    text = Path(path).read_text()
    match = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    design = re.search(r"^\s*DESIGN (\S+) ;", text, re.M)
    if not match or not design:
        raise SpareError(f"{path} has no UNITS or DESIGN")
    units = int(match.group(1))

    rows = {}
    for x, y, orient, count, step in re.findall(
            r"^\s*ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        rows.setdefault(int(y), []).append((int(x), int(x) + int(count) * int(step), orient, int(step)))
    if not rows:
        raise SpareError(f"{path} has no horizontal rows")

    components = {}
    for statement in section(text, "COMPONENTS").split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.match(r"- (\S+) (\S+)(.*)$", statement)
        if not match:
            raise SpareError(f"unread component in {path}: {statement[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        components[name] = {"master": master, "status": place.group(1) if place else None,
                            "x": int(place.group(2)) if place else None, "y": int(place.group(3)) if place else None,
                            "orient": place.group(4) if place else None}

    nets = {}
    for statement in section(text, "NETS").split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        head = statement.split(" + ")[0]
        match = re.match(r"- (\S+)(.*)$", head)
        if not match:
            raise SpareError(f"unread net in {path}: {statement[:80]}")
        nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    return design.group(1), units, rows, components, nets


def read_used(paths, design):
    """Listed spare pins of this design as (instance, pin). An instance written as design/instance belongs to that
    design alone, one without a design to every level."""
    used = []
    for path in paths:
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 2:
                raise SpareError(f"{path} line {number} is not 'instance pin': {line.strip()}")
            owner, _, instance = words[0].rpartition("/")
            if owner in ("", design):
                used.append((instance, words[1]))
    return used


def box(component, sizes, units):
    width, height = sizes[component["master"]]
    if component["orient"] in ROTATED:
        width, height = height, width
    x, y = component["x"], component["y"]
    return x, y, x + round(width * units), y + round(height * units)


def check(args):
    failures = []

    def require(faults, text):
        """PASS or FAIL on a list of faults, the first few named"""
        if faults:
            text = f"{text}, failing {len(faults)}: {'; '.join(str(fault) for fault in faults[:3])}"
        print(("FAIL  " if faults else "PASS  ") + text)
        if faults:
            failures.append(text)

    for path in [args.def_file, *args.used, *args.lef] + ([args.reference] if args.reference else []):
        if not Path(path).is_file():
            raise SpareError(f"missing file {path}")
    sizes, signal_pins = read_lef(args.lef)
    design, units, rows, components, nets = read_def(args.def_file)
    used = read_used(args.used, design)

    # Groups
    groups = {}
    strays = []
    for name, component in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            strays.append(name)
            continue
        groups.setdefault(match.group(1), {})[match.group(2)] = name
    if not groups:
        raise SpareError(f"no spare cells in {args.def_file}")
    missing_sizes = sorted({c["master"] for c in components.values() if c["x"] is not None} - set(sizes))
    if missing_sizes:
        raise SpareError(f"no LEF size for {', '.join(missing_sizes[:5])}")
    names = sorted(groups)
    require([] if len(groups) == args.groups else [f"{len(groups)} found"], f"{args.groups} spare groups")
    require(strays, "every spare_ cell named spare_<group>_<cell>")

    wrong = []
    for group in names:
        cells = groups[group]
        for suffix in sorted(set(GROUP_CELLS) | set(cells)):
            if suffix not in cells:
                wrong.append(f"{group} lacks {suffix}")
            elif suffix not in GROUP_CELLS:
                wrong.append(f"{cells[suffix]} is no cell of a group")
            elif components[cells[suffix]]["master"] != GROUP_CELLS[suffix]:
                wrong.append(f"{cells[suffix]} is {components[cells[suffix]]['master']}")
    require(wrong, f"each group holds its {len(GROUP_CELLS)} cells with their masters")
    spares = {name: components[name] for cells in groups.values() for name in cells.values()}

    # Placement
    loose = [name for name, c in spares.items() if c["status"] != "FIXED"]
    require(sorted(loose), f"all {len(spares)} spare cells FIXED")
    off_row = []
    for name, component in sorted(spares.items()):
        if component["x"] is None:
            off_row.append(name)
            continue
        x0, y0, x1, y1 = box(component, sizes, units)
        fits = any(start <= x0 and x1 <= end and (x0 - start) % step == 0 and orient == component["orient"]
                   for start, end, orient, step in rows.get(y0, []))
        if not fits:
            off_row.append(name)
    require(off_row, "every spare cell on a row's sites with the row's orientation")
    if any(c["x"] is None for c in spares.values()):
        raise SpareError("spare cells without a place")

    # Same cluster in every group, on a uniform grid
    anchors = {}
    shapes = {}
    for group in names:
        cells = groups[group]
        x = min(components[name]["x"] for name in cells.values())
        y = min(components[name]["y"] for name in cells.values())
        anchors[group] = (x, y)
        shapes[group] = {suffix: (components[name]["x"] - x, components[name]["y"] - y)
                         for suffix, name in cells.items()}
    usual = Counter(tuple(sorted(shape.items())) for shape in shapes.values()).most_common(1)[0][0]
    unlike = [group for group in names if tuple(sorted(shapes[group].items())) != usual]
    require(unlike, "every group's cells at the same offsets as most groups'")

    site = min(step for spans in rows.values() for _, _, _, step in spans)
    row_ys = sorted(rows)
    row_height = min(b - a for a, b in zip(row_ys, row_ys[1:])) if len(row_ys) > 1 else 0
    if row_height <= 0:
        raise SpareError("cannot tell the row height from the rows")
    step_x = max(1, round(args.pitch[0] * units / site)) * site
    step_y = max(1, round(args.pitch[1] * units / row_height)) * row_height
    lowest = min(y for _, y in anchors.values())
    off_pitch = [group for group in names if (anchors[group][1] - lowest) % step_y]
    require(off_pitch, f"group rows on a uniform pitch of {step_y / units:.3f} um in y")
    phase = Counter(x % step_x for x, _ in anchors.values()).most_common(1)[0][0]
    nudges = {group: (anchors[group][0] - phase + step_x // 2) % step_x - step_x // 2 for group in names}
    limit = round(args.nudge * units)
    far = [group for group in names if abs(nudges[group]) > limit]
    nudged = [group for group in names if nudges[group]]
    largest = max(abs(value) for value in nudges.values()) / units
    require([f"{group} by {nudges[group] / units:.3f} um" for group in far],
            f"group columns on a uniform pitch of {step_x / units:.3f} um in x, {len(nudged)} groups moved along their "
            f"row by up to {largest:.3f} um of {args.nudge:.3f} allowed")
    points = Counter(((anchors[g][0] - nudges[g] - phase) // step_x, (anchors[g][1] - lowest) // step_y) for g in names)
    doubled = [point for point, count in points.items() if count > 1]
    require(doubled, "one group a grid point")

    # Nothing else over a spare cell
    spare_rows = {}
    for name, component in spares.items():
        x0, y0, x1, y1 = box(component, sizes, units)
        spare_rows.setdefault(y0, []).append((x0, x1, name))
    spare_ys = sorted(spare_rows)
    tallest = max(y1 - y0 for _, y0, _, y1 in (box(c, sizes, units) for c in spares.values()))
    overlaps = []
    for name, component in components.items():
        if name in spares or component["x"] is None:
            continue
        x0, y0, x1, y1 = box(component, sizes, units)
        for y in spare_ys[bisect.bisect_right(spare_ys, y0 - tallest):bisect.bisect_left(spare_ys, y1)]:
            for left, right, spare in spare_rows[y]:
                if left < x1 and x0 < right:
                    overlaps.append(f"{name} over {spare}")
    require(overlaps, "no other cell overlaps a spare cell")

    # Listed pins
    pin_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance in spares:
                pin_net[(instance, pin)] = net
    listed = set()
    bad_list = []
    for instance, pin in used:
        match = SPARE_NAME.match(instance)
        if instance not in spares or not match or match.group(2) in TIES:
            bad_list.append(f"{instance} is no spare gate or flop")
        elif pin not in signal_pins.get(spares[instance]["master"], {}):
            bad_list.append(f"{instance} has no pin {pin}")
        elif (instance, pin) in listed:
            bad_list.append(f"{instance} {pin} listed twice")
        listed.add((instance, pin))
    require(bad_list, f"{len(used)} listed pins name existing spare pins")

    # Inputs on their group's ties, outputs open, listed pins connected
    # Each tie cell drives the net of the same number named low, since a net named like a cell stops netlist
    # readers
    tie_nets = {f"spare_{group}_{tie.replace('tie', 'low')}": group for group in names for tie in TIES}
    wrong_inputs = []
    wrong_outputs = []
    unused_listed = []
    for group in names:
        for suffix, instance in sorted(groups[group].items()):
            if suffix in TIES:
                continue
            for pin, direction in sorted(signal_pins.get(spares[instance]["master"], {}).items()):
                net = pin_net.get((instance, pin))
                if (instance, pin) in listed:
                    if net is None or net in tie_nets:
                        unused_listed.append(f"{instance} {pin} on {net or 'no net'}")
                elif direction == "INPUT":
                    if net not in (f"spare_{group}_low0", f"spare_{group}_low1"):
                        wrong_inputs.append(f"{instance} {pin} on {net or 'no net'}")
                elif net is not None:
                    wrong_outputs.append(f"{instance} {pin} on {net}")
    require(wrong_inputs, "every unlisted spare input on its group's tie net")
    require(wrong_outputs, "no unlisted spare output connected")
    require(unused_listed, "every listed pin connected off the tie nets")

    tie_faults = []
    for net, group in sorted(tie_nets.items()):
        tie = groups[group].get(net.rsplit("_", 1)[1].replace("low", "tie"))
        pins = nets.get(net)
        if pins is None:
            tie_faults.append(f"{net} missing")
            continue
        loads = 0
        for instance, pin in pins:
            direction = signal_pins.get(components.get(instance, {}).get("master"), {}).get(pin)
            if instance == tie and pin == "L":
                continue
            if instance not in spares or SPARE_NAME.match(instance).group(1) != group or direction != "INPUT" \
                    or instance == tie or (instance, pin) in listed:
                tie_faults.append(f"{net} holds {instance} {pin}")
            loads += 1
        if (tie, "L") not in pins:
            tie_faults.append(f"{net} is not driven by {tie}")
        if loads > TIE_FANOUT:
            tie_faults.append(f"{net} drives {loads} pins")
    require(tie_faults, f"each tie net holds its tie cell and at most {TIE_FANOUT} unlisted inputs of its group")

    # Where the base layout put them
    if args.reference:
        _, _, _, reference, _ = read_def(args.reference)
        before = {name: c for name, c in reference.items() if name.startswith("spare_")}
        moved = [name for name, c in sorted(before.items())
                 if name not in components or (components[name]["x"], components[name]["y"], components[name]["orient"])
                 != (c["x"], c["y"], c["orient"])]
        added = sorted(set(spares) - set(before))
        if not before:
            raise SpareError(f"no spare cells in {args.reference}")
        require([f"{name} moved or missing" for name in moved] + [f"{name} new" for name in added],
                f"all {len(before)} spare cells where {args.reference} has them")

    used_groups = {SPARE_NAME.match(instance).group(1) for instance, _ in listed if SPARE_NAME.match(instance)}
    free = [group for group in names if group not in used_groups]
    print(f"free  {len(free)} of {len(names)} groups: {' '.join(free)}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--groups", type=int, required=True, help="group count of the level")
    parser.add_argument("--pitch", type=float, nargs=2, required=True, metavar=("X", "Y"), help="grid pitch in um")
    parser.add_argument("--nudge", type=float, default=5.0, help="largest move of a group along its row, in um")
    parser.add_argument("--used", nargs="+", required=True, help="lists of the spare pins that ECOs have connected")
    parser.add_argument("--reference", help="DEF in which the spares were placed")
    args = parser.parse_args()
    try:
        failures = check(args)
    except (SpareError, OSError, KeyError, ValueError, AttributeError, ZeroDivisionError) as error:
        print(f"FAIL  check could not run: {error!r}")
        return 1
    print(f"{'FAIL' if failures else 'PASS'}: {len(failures)} of the spare checks failed on {args.def_file}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
