#!/usr/bin/env python3
"""Static IR drop seen by each quadrant copy: the top's drop at its supply pins plus the quadrant's own.

The top's share is read from the top run's ir/NET.voltage.csv at the copy's pins (rows that name the instance,
else nodes on the quadrant's supply-pin layer inside its outline), the quadrant's own worst drop from its run's
ir_drop_pct figure, and the supply from the top's ir_drop_mv and ir_drop_pct. Each copy's top share is held to
the top's limit and its sum to the sum of both levels' limits, from the locked limits files. The worst drop over
each level's spare cells is shown beside them, from the rows of its own run that name those cells.

Seen to fail on a crafted input: own-ir-bad reads the handmade runs in tests/cases/own_ir/bad, where the top
drops 2.4% at u_quad2's VDD pins.
"""

import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

from own_def import SPARE, ReadError, read_components

COLUMNS = {
    "instance": ("instance", "inst"),
    "layer": ("layer",),
    "x": ("x location", "x", "x_um"),
    "y": ("y location", "y", "y_um"),
    "voltage": ("voltage", "voltage_v", "v"),
}


def ir_figures(run):
    path = Path(run) / "report.json"
    report = json.loads(path.read_text())
    if "ir" in report.get("not_run", []):
        raise ReadError(f"{path}: the ir check was not run")
    figures = dict(report.get("figures", {}))
    figures.update(report.get("checks", {}).get("ir", {}).get("figures", {}))
    # A check's figures come as {"value": ...}, the run's summary figures as plain numbers
    figures = {key: value.get("value") if isinstance(value, dict) else value for key, value in figures.items()}
    for key in ("ir_drop_pct", "ir_drop_mv"):
        if not isinstance(figures.get(key), (int, float)):
            raise ReadError(f"{path} has no figure {key}")
    return figures


def limit(path):
    value = tomllib.loads(Path(path).read_text()).get("limits", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)):
        raise ReadError(f"{path} sets no ir_drop_pct")
    return float(value)


def quadrant_lef(path):
    """Outline of mic_quad and the layers of its supply pins."""
    text = Path(path).read_text()
    macro = re.search(r"^MACRO mic_quad\b(.*?)^END mic_quad", text, re.S | re.M)
    if not macro:
        raise ReadError(f"{path} has no MACRO mic_quad")
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(1))
    layers = set()
    for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", macro.group(1), re.S | re.M):
        if re.search(r"USE (POWER|GROUND)", pin.group(2)):
            layers.update(re.findall(r"LAYER (\S+)", pin.group(2)))
    if not size or not layers:
        raise ReadError(f"{path} gives mic_quad no size or no supply pin")
    return (float(size.group(1)), float(size.group(2))), layers


def outlines(components, def_path, quads, size):
    placed = {c["name"]: c for c in components if c["name"] in quads}
    boxes = {}
    for quad in quads:
        component = placed.get(quad)
        if not component or component["x"] is None:
            raise ReadError(f"{quad} is not placed in {def_path}")
        width, height = size if component["orient"] in ("N", "S", "FN", "FS") else size[::-1]
        boxes[quad] = (component["x"], component["y"], component["x"] + width, component["y"] + height)
    return boxes


def read_voltages(path):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows:
        raise ReadError(f"{path} is empty")
    header = [name.strip().lower() for name in rows[0]]
    index = {}
    for key, names in COLUMNS.items():
        found = [header.index(name) for name in names if name in header]
        if found:
            index[key] = found[0]
    if not {"x", "y", "voltage"} <= set(index):
        raise ReadError(f"{path}: unread header {rows[0]}")
    nodes = []
    for number, row in enumerate(rows[1:], 2):
        if not row:
            continue
        try:
            nodes.append({
                "instance": row[index["instance"]].strip() if "instance" in index else "",
                "layer": row[index["layer"]].strip() if "layer" in index else "",
                "x": float(row[index["x"]]),
                "y": float(row[index["y"]]),
                "voltage": float(row[index["voltage"]]),
            })
        except (ValueError, IndexError):
            raise ReadError(f"{path}:{number}: unread row {row}") from None
    if not nodes:
        raise ReadError(f"{path} holds no nodes")
    return nodes


def spare_drops(level, names, files, supply_mv, ground_nets):
    """Lines with the worst drop over a level's spare cells on each net, from the rows that name them."""
    lines = []
    for path, nodes in files:
        net = path.name[:-len(".voltage.csv")]
        ground = net in ground_nets
        drop = {}
        for node in nodes:
            value = node["voltage"] * 1000.0 if ground else supply_mv - node["voltage"] * 1000.0
            if node["instance"] in names:
                drop[node["instance"]] = max(value, drop.get(node["instance"], value))
        # A spare without a row would drop out of the worst figure unseen, so the check stops instead
        missing = sorted(names - set(drop))
        if missing:
            raise ReadError(f"{path}: no row names {len(missing)} of the {len(names)} spare cells of {level}, "
                            f"the first {missing[0]}")
        worst = max(drop, key=drop.get)
        level_pct = 100.0 * max(node["voltage"] * 1000.0 if ground else supply_mv - node["voltage"] * 1000.0
                                for node in nodes) / supply_mv
        lines.append(f"spares {level} {net}: {len(names)} cells, worst {100.0 * drop[worst] / supply_mv:.3f}% at "
                     f"{worst} (level's worst node {level_pct:.3f}%)")
    return lines


def voltage_files(run, supply_mv):
    files = sorted(Path(run, "ir").glob("*.voltage.csv"))
    if not files:
        raise ReadError(f"no ir/*.voltage.csv in {run}")
    read = []
    for path in files:
        nodes = read_voltages(path)
        for node in nodes:
            if not 0.0 <= node["voltage"] * 1000.0 <= supply_mv * 1.001:
                raise ReadError(f"{path}: {node['voltage']} V does not read as a node voltage of a "
                                f"{supply_mv:.0f} mV supply")
        read.append((path, nodes))
    return read


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--quad-run", required=True)
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--quad-def", help="the quadrant's layout, for its spare cells")
    parser.add_argument("--quad-lef", required=True)
    parser.add_argument("--quad-limits", required=True)
    parser.add_argument("--top-limits", required=True)
    parser.add_argument("--quads", nargs="+", required=True)
    parser.add_argument("--ground-nets", nargs="*", default=["VSS"])
    args = parser.parse_args()

    failures = []
    try:
        quad_limit = limit(args.quad_limits)
        top_limit = limit(args.top_limits)
        quad_figures = ir_figures(args.quad_run)
        top_figures = ir_figures(args.top_run)
        if top_figures["ir_drop_pct"] <= 0:
            raise ReadError("the top's ir_drop_pct is 0, so the supply cannot be worked out")
        supply_mv = 100.0 * top_figures["ir_drop_mv"] / top_figures["ir_drop_pct"]
        size, pin_layers = quadrant_lef(args.quad_lef)
        top_components = read_components(args.top_def)
        boxes = outlines(top_components, args.top_def, args.quads, size)
        files = voltage_files(args.top_run, supply_mv)

        print(f"supply {supply_mv:.1f} mV; quadrant's own worst drop {quad_figures['ir_drop_pct']:.3f}%; "
              f"limits: top {top_limit:g}%, quadrant {quad_limit:g}%, both {top_limit + quad_limit:g}%")
        print(f"{'copy':8} {'net':5} {'pins':>5} {'top at pins':>12} {'own':>7} {'sum':>7}")
        for path, nodes in files:
            net = path.name[:-len(".voltage.csv")]
            ground = net in args.ground_nets
            for quad in args.quads:
                pins = [node for node in nodes if node["instance"] == quad]
                if not pins:
                    x0, y0, x1, y1 = boxes[quad]
                    pins = [node for node in nodes if node["layer"] in pin_layers
                            and x0 <= node["x"] <= x1 and y0 <= node["y"] <= y1]
                if not pins:
                    raise ReadError(f"{path}: no node at the supply pins of {quad}")
                drops = [node["voltage"] * 1000.0 if ground else supply_mv - node["voltage"] * 1000.0 for node in pins]
                top_pct = 100.0 * max(drops) / supply_mv
                total = top_pct + quad_figures["ir_drop_pct"]
                print(f"{quad:8} {net:5} {len(pins):5d} {top_pct:11.3f}% {quad_figures['ir_drop_pct']:6.3f}% {total:6.3f}%")
                if top_pct > top_limit:
                    failures.append(f"{quad} {net}: the top drops {top_pct:.3f}% at its pins (top's limit {top_limit:g}%)")
                if total > top_limit + quad_limit:
                    failures.append(f"{quad} {net}: its cells see {total:.3f}% (limit {top_limit + quad_limit:g}%)")

        # Spare cells of each level, shown only: the worst cell of each level is judged above or by sign-off
        levels = [("cattail_mic", args.top_def, top_components, args.top_run, files)]
        if args.quad_def:
            levels.append(("mic_quad", args.quad_def, read_components(args.quad_def), args.quad_run, None))
        else:
            print("spares mic_quad: not read, since no quadrant DEF was given")
        for level, def_path, components, run, level_files in levels:
            names = {c["name"] for c in components if SPARE.match(c["name"])}
            if not names:
                print(f"spares {level}: none in {def_path}")
                continue
            for line in spare_drops(level, names, level_files or voltage_files(run, supply_mv), supply_mv,
                                    args.ground_nets):
                print(line)
    except (ReadError, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"ERROR the check could not run: {error}")
        return 2

    for failure in failures:
        print(f"FAIL {failure}")
    print("PASS" if not failures else f"FAIL: {len(failures)} of the IR figures missed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
