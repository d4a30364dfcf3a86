#!/usr/bin/env python3
"""Floorplan check of the placed block top: fixed outline, quadrant placement, channel, spine, aspect, pins and routing layers."""

import argparse
import re
import sys
from pathlib import Path


class LayoutError(Exception):
    pass


def pair(text):
    low, high = (float(value) for value in text.split(","))
    return low, high


def macro_size(lef_path, name):
    text = Path(lef_path).read_text()
    match = re.search(rf"^MACRO {re.escape(name)}\b.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M)
    if not match:
        raise LayoutError(f"no SIZE of {name} in {lef_path}")
    return float(match.group(1)), float(match.group(2))


def fixed_outline(path):
    names = ("die_ux", "die_uy", "quad_width", "quad_height", "west_x", "east_x", "south_y", "north_y")
    text = Path(path).read_text()
    figures = {}
    for name in names:
        match = re.search(rf"^set {name} (-?[\d.]+)\s*$", text, re.M)
        if not match:
            raise LayoutError(f"no fixed figure {name} in {path}")
        figures[name] = float(match.group(1))
    return figures


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise LayoutError("DEF has no UNITS or DIEAREA")
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]

    quads = {}
    for match in re.finditer(r"^\s*- (u_quad\d) mic_quad \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", text, re.M):
        quads[match.group(1)] = (int(match.group(2)) / scale, int(match.group(3)) / scale, match.group(4))

    pins_text = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not pins_text:
        raise LayoutError("DEF has no PINS section")
    pins = []
    for statement in pins_text.group(1).split(";\n"):
        name = re.search(r"^\s*- (\S+)", statement, re.M)
        if not name:
            continue
        layers = re.findall(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", statement)
        supply = "+ USE POWER" in statement or "+ USE GROUND" in statement or "+ SPECIAL" in statement
        if not place or not layers:
            raise LayoutError(f"pin {name.group(1)} has no place or layer")
        pins.append((name.group(1), int(place.group(1)) / scale, int(place.group(2)) / scale, layers, supply))
    return die_box, quads, pins


def check(args):
    failures = []

    def require(condition, message):
        if not condition:
            failures.append(message)

    for path in (args.def_file, args.quad_lef):
        if not Path(path).is_file():
            raise LayoutError(f"missing file {path}")
    width, height = macro_size(args.quad_lef, "mic_quad")
    die, quads, pins = read_def(args.def_file)
    outline = fixed_outline(args.settings)
    require(sorted(quads) == ["u_quad0", "u_quad1", "u_quad2", "u_quad3"], f"quadrants placed: {sorted(quads)}")
    if failures:
        return failures, {}

    # Fixed outline of the flow settings
    fixed_die = [0.0, 0.0, outline["die_ux"], outline["die_uy"]]
    require(all(abs(a - b) < 0.0005 for a, b in zip(die, fixed_die)),
            f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um is not the fixed {fixed_die[2]:.3f} x {fixed_die[3]:.3f} um")
    require(abs(width - outline["quad_width"]) < 0.0005 and abs(height - outline["quad_height"]) < 0.0005,
            f"quadrant LEF {width:.3f} x {height:.3f} um is not the fixed {outline['quad_width']:.3f} x {outline['quad_height']:.3f} um")
    origins = {"u_quad0": ("west_x", "north_y"), "u_quad1": ("east_x", "north_y"),
               "u_quad2": ("west_x", "south_y"), "u_quad3": ("east_x", "south_y")}
    for name, (x_name, y_name) in origins.items():
        x, y = outline[x_name], outline[y_name]
        require(abs(quads[name][0] - x) < 0.0005 and abs(quads[name][1] - y) < 0.0005,
                f"{name} at ({quads[name][0]:.3f}, {quads[name][1]:.3f}), not at the fixed ({x:.3f}, {y:.3f})")

    # Mirrored pairs: north R0, south MX
    for name in ("u_quad0", "u_quad1"):
        require(quads[name][2] == "N", f"{name} is {quads[name][2]}, not R0")
    for name in ("u_quad2", "u_quad3"):
        require(quads[name][2] == "FS", f"{name} is {quads[name][2]}, not MX")
    require(abs(quads["u_quad0"][0] - quads["u_quad2"][0]) < 0.001, "west pair not aligned in x")
    require(abs(quads["u_quad1"][0] - quads["u_quad3"][0]) < 0.001, "east pair not aligned in x")

    channel = quads["u_quad1"][0] - (quads["u_quad0"][0] + width)
    spine = quads["u_quad0"][1] - (quads["u_quad2"][1] + height)
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    aspect = die_width / die_height
    require(0 < channel <= args.channel_max, f"channel of {channel:.2f} um (limit {args.channel_max})")
    require(args.spine[0] <= spine <= args.spine[1], f"spine of {spine:.2f} um outside {args.spine}")
    require(args.aspect[0] <= aspect <= args.aspect[1], f"block aspect {aspect:.3f} outside {args.aspect}")
    column = quads["u_quad0"][0] - die[0]
    require(column > 0, "no west column")

    # Block pins on the west edge, in slot order with slot 0 at the north
    signal_pins = [pin for pin in pins if not pin[4]]
    require(len(signal_pins) > 0, "no signal pins")
    for name, x, y, layers, _ in signal_pins:
        require(x - die[0] <= args.edge_depth, f"pin {name} not on the west edge (x = {x:.3f})")
        require(all(layer in args.pin_layers for layer in layers), f"pin {name} on {layers}")
    slot_y = {}
    for name, x, y, layers, _ in signal_pins:
        match = re.match(r"slot_\w+\[(\d+)\]$", name)
        if match:
            bit = int(match.group(1))
            base = name.split("[")[0]
            per_slot = {"slot_fire": 1, "slot_rvalid": 1, "slot_stream": args.stream_width}.get(base, 32)
            slot_y.setdefault(bit // per_slot, []).append(y)
    for slot in range(16):
        require(slot in slot_y, f"no pins of slot {slot}")
    if len(slot_y) == 16:
        for slot in range(15):
            require(min(slot_y[slot]) > max(slot_y[slot + 1]), f"slot {slot} pins not north of slot {slot + 1}")
    for name, x, y, layers, supply in pins:
        if supply:
            require(all(layer == args.supply_layer for layer in layers), f"supply pin {name} on {layers}")

    # Routing layers of the flow
    settings = Path(args.settings).read_text()
    layers = re.search(r"set_routing_layers -signal (\S+)-(\S+)", settings)
    require(layers is not None, f"no set_routing_layers in {args.settings}")
    if layers:
        require(layers.group(2) == args.top_layer, f"signal routing up to {layers.group(2)}, not {args.top_layer}")

    figures = {"die_width_um": die_width, "die_height_um": die_height, "aspect": aspect,
               "channel_um": channel, "spine_um": spine, "column_um": column, "signal_pins": len(signal_pins)}
    return failures, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--quad-lef", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--channel-max", type=float, default=12.0)
    parser.add_argument("--spine", type=pair, default=(60.0, 80.0))
    parser.add_argument("--aspect", type=pair, default=(1.8, 2.2))
    parser.add_argument("--pin-layers", type=lambda text: text.split(","), default=["M4", "M6"])
    parser.add_argument("--supply-layer", default="M8")
    parser.add_argument("--top-layer", default="M7")
    parser.add_argument("--edge-depth", type=float, default=1.0)
    parser.add_argument("--stream-width", type=int, default=2)
    args = parser.parse_args()
    try:
        failures, figures = check(args)
    except (LayoutError, OSError) as error:
        print(f"FAIL: {error}")
        return 1
    for key, value in figures.items():
        print(f"{key:16s} {value:10.3f}" if isinstance(value, float) else f"{key:16s} {value:10d}")
    for failure in failures:
        print(f"FAIL: {failure}")
    print("PASS" if not failures else f"FAIL: {len(failures)} of the top's layout checks failed")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
