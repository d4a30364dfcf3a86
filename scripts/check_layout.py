#!/usr/bin/env python3
"""Floorplan and scan check of a placed block: utilization, aspect, SRAM row, keep-outs, pins, layers, chains."""

import argparse
import re
import sys
from pathlib import Path


SPARE = re.compile(r"^spare_(g\d+)_\w+$")


class LayoutError(Exception):
    pass


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    if not sizes:
        raise LayoutError("no cell sizes in the LEF files")
    return sizes


def statements(text):
    """DEF statements of one section, each ending at a semicolon."""
    return [part.strip() for part in text.split(";") if part.strip()]


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise LayoutError(f"DEF has no {name} section")
    return match.group(1)


def read_def(path):
    text = Path(path).read_text()
    layout = {}

    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        raise LayoutError("DEF has no UNITS")
    unit = float(match.group(1))

    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not match:
        raise LayoutError("DEF has no rectangular DIEAREA")
    layout["die"] = [int(value) / unit for value in match.groups()]

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+ ;", text, re.M)
    if not rows:
        raise LayoutError("DEF has no rows")
    layout["rows"] = [(int(x) / unit, int(y) / unit, int(count) * int(step) / unit) for x, y, count, step in rows]

    components = []
    for entry in statements(section(text, "COMPONENTS")):
        match = re.match(r"- (\S+) (\S+)\s.*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if not match:
            raise LayoutError(f"unplaced or unread component: {entry[:80]}")
        name, master, status, x, y, orient = match.groups()
        components.append({"name": name, "master": master, "status": status,
                           "x": int(x) / unit, "y": int(y) / unit, "orient": orient})
    layout["components"] = components

    pins = {}
    for entry in statements(section(text, "PINS")):
        name = entry.split()[1]
        if "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not layer or not place:
            raise LayoutError(f"pin {name} has no layer or place")
        pins[name] = {"layer": layer.group(1), "x": int(place.group(2)) / unit, "y": int(place.group(3)) / unit}
    layout["pins"] = pins

    nets = {}
    for entry in statements(section(text, "NETS")):
        name = entry.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", entry)
    layout["nets"] = nets

    layout["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+) ", section(text, "SPECIALNETS")))
    return layout


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set (\w+) (.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_counts(path):
    counts = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != 2:
            raise LayoutError(f"unread line in {path}: {line}")
        counts[words[0]] = float(words[1])
    return counts


def trace_chains(layout, chains):
    """Follow each chain from scan_in[i] through SI and QN, and through buffers and inverters that repair put on its nets."""
    loads = {}
    driven = {}
    for net, pins in layout["nets"].items():
        for component, pin in pins:
            if component == "PIN":
                driven.setdefault(("PIN", pin), net)
            driven[(component, pin)] = net
        loads[net] = pins
    masters = {component["name"]: component["master"] for component in layout["components"]}

    def reached(net):
        """Pins that a net reaches directly or through buffers."""
        found = []
        pending = [net]
        while pending:
            for component, pin in loads[pending.pop()]:
                master = masters.get(component, "")
                if pin == "A" and re.match(r"(BUF|HB|INV)", master):
                    pending.append(driven[(component, "Y")])
                else:
                    found.append((component, pin))
        return found

    lengths = []
    members = []
    for chain in range(chains):
        net = driven.get(("PIN", f"scan_in[{chain}]"))
        if net is None:
            raise LayoutError(f"scan_in[{chain}] drives nothing")
        length = 0
        while True:
            pins = reached(net)
            if ("PIN", f"scan_out[{chain}]") in pins:
                break
            scan_inputs = [component for component, pin in pins if pin == "SI" and masters.get(component, "").startswith("SDFH")]
            if len(scan_inputs) != 1:
                raise LayoutError(f"chain {chain} reaches {len(scan_inputs)} scan inputs after {length} flops")
            length += 1
            members.append(scan_inputs[0])
            if length > len(masters):
                raise LayoutError(f"chain {chain} loops")
            net = driven.get((scan_inputs[0], "QN"))
            if net is None:
                raise LayoutError(f"chain {chain} ends at {scan_inputs[0]}, whose QN drives nothing")
        lengths.append(length)
    return lengths, members


def check(args):
    failures = []

    def require(condition, text):
        print(("pass  " if condition else "FAIL  ") + text)
        if not condition:
            failures.append(text)

    for path in [args.def_file, args.counts, args.settings, *args.lef]:
        if not Path(path).is_file():
            raise LayoutError(f"missing file {path}")
    sizes = read_lef_sizes(args.lef)
    layout = read_def(args.def_file)
    settings = read_settings(args.settings)
    counts = read_counts(args.counts)

    # Core and utilization
    core_x0 = min(x for x, y, width in layout["rows"])
    core_y0 = min(y for x, y, width in layout["rows"])
    core_x1 = max(x + width for x, y, width in layout["rows"])
    row_height = sizes[next(c["master"] for c in layout["components"] if c["master"].startswith("SDFH"))][1]
    core_y1 = max(y for x, y, width in layout["rows"]) + row_height
    die_x0, die_y0, die_x1, die_y1 = layout["die"]
    macros = [c for c in layout["components"] if c["master"] == args.macro]
    macro_y1 = max((c["y"] + sizes[args.macro][1] for c in macros), default=core_y1)
    core_y1 = max(core_y1, macro_y1 + float(settings.get("sram_halo", 0)))
    core_width = core_x1 - core_x0
    core_height = core_y1 - core_y0
    missing = sorted({c["master"] for c in layout["components"]} - set(sizes))
    if missing:
        raise LayoutError(f"no LEF size for {', '.join(missing[:5])}")
    filled = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in layout["components"]
                 if not c["master"].startswith(("TAPCELL", "FILLER", "DECAP")))
    utilization = filled / (core_width * core_height)
    low, high = args.utilization
    require(low <= utilization <= high, f"utilization {utilization:.3f} within {low} to {high}")

    # Spare groups, counted in the utilization above
    spares = [c for c in layout["components"] if SPARE.match(c["name"])]
    groups = {SPARE.match(c["name"]).group(1) for c in spares}
    spare_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in spares)
    spare_flops = {c["name"] for c in spares if c["master"].startswith("SDFH")}
    print(f"spare {len(spares)} cells in {len(groups)} groups ({len(spare_flops)} flops), {spare_area:.1f} um2, "
          f"{100 * spare_area / (core_width * core_height):.2f}% of the core (utilization "
          f"{(filled - spare_area) / (core_width * core_height):.3f} without them)")
    for key in ("utilization_pct", "aspect", "cells", "flops", "scan"):
        if key not in counts:
            raise LayoutError(f"figure {key} missing from {args.counts}")
    require(abs(counts["utilization_pct"] / 100 - utilization) < 0.01,
            f"utilization of the flow's report {counts['utilization_pct']:.2f}% agrees with the DEF")
    aspect = core_width / core_height
    low, high = args.aspect
    require(low <= aspect <= high, f"aspect {aspect:.3f} ({core_width:.1f} x {core_height:.1f} um) within {low} to {high}")

    # SRAM row on the north edge, in facing pairs on the placement grid
    require(len(macros) == args.macro_count, f"{len(macros)} of {args.macro_count} {args.macro} placed")
    width, height = sizes[args.macro]
    halo = float(settings["sram_halo"])
    site = float(settings["site_width"])
    macros.sort(key=lambda c: c["x"])
    for index, macro in enumerate(macros):
        facing = "FN" if index % 2 == 0 else "N"
        require(macro["orient"] == facing and macro["status"] in ("FIXED", "FIRM"),
                f"{macro['name']} {macro['status']} {macro['orient']}, pins facing its pair's channel ({facing})")
        top_gap = core_y1 - (macro["y"] + height)
        require(halo - 1e-6 <= top_gap <= halo + 2.16 + 1e-6, f"{macro['name']} on the north edge ({top_gap:.2f} um below it)")
        on_grid = abs((macro["x"] - core_x0) / site - round((macro["x"] - core_x0) / site)) < 1e-3
        on_tracks = abs(macro["y"] / 0.048 - round(macro["y"] / 0.048)) < 1e-3
        require(on_grid and on_tracks, f"{macro['name']} on the site grid with its M4 pins on tracks")
    for left, right in zip(macros[0::2], macros[1::2]):
        channel = right["x"] - (left["x"] + width)
        require(abs(channel - float(settings["sram_channel"])) < site, f"channel of {channel:.2f} um between {left['name']} and {right['name']}")

    # Keep-outs: no cell inside a halo
    intruders = []
    for component in layout["components"]:
        if component["master"] == args.macro:
            continue
        cell_width, cell_height = sizes[component["master"]]
        for macro in macros:
            if (component["x"] < macro["x"] + width + halo - 1e-3 and component["x"] + cell_width > macro["x"] - halo + 1e-3
                    and component["y"] < macro["y"] + height + halo - 1e-3
                    and component["y"] + cell_height > macro["y"] - halo + 1e-3):
                intruders.append(component["name"])
    require(not intruders, f"no cell within {halo} um of an SRAM ({len(intruders)} found: {' '.join(intruders[:3])})")

    # Pins on the spine edge, in the crossbar's order
    pins = layout["pins"]
    off_edge = [name for name, pin in pins.items() if pin["y"] - die_y0 > 1.0]
    require(not off_edge, f"every pin on the {args.pin_edge} edge ({len(off_edge)} off it: {' '.join(off_edge[:3])})")
    wrong_layer = [name for name, pin in pins.items() if pin["layer"] not in args.pin_layers]
    require(not wrong_layer, f"pins on {','.join(args.pin_layers)} ({len(wrong_layer)} not: {' '.join(wrong_layer[:3])})")
    if "clk" not in pins:
        raise LayoutError("no clk pin")
    middle = (die_x0 + die_x1) / 2
    require(abs(pins["clk"]["x"] - middle) < 1.0, f"clk at {pins['clk']['x']:.2f} um, the middle of the edge")
    west = [name for name in pins if re.match(r"(slot_|ret_|req_out_)", name)]
    east = [name for name in pins if name != "clk" and name not in west]
    require(all(pins[name]["x"] < pins["clk"]["x"] for name in west), "slot groups west of the clock")
    require(all(pins[name]["x"] > pins["clk"]["x"] for name in east), "req_in_, bank_, dma_, cfg_ and scan_ east of the clock")
    order = [f"req_in_valid[{slot}]" for slot in range(16)] + [f"bank_rdata[{32 * bank}]" for bank in range(8)]
    order += ["dma_valid", "cfg_valid", "scan_en"]
    positions = [pins[name]["x"] for name in order if name in pins]
    require(len(positions) == len(order) and positions == sorted(positions), "req_in_ by slot, bank_ by bank, then dma_, cfg_, scan_")
    slots = [min(pins[name]["x"] for name in west if re.search(rf"\[{slot * 32}\]$", name) and "wdata" in name) for slot in range(4)]
    require(slots == sorted(slots), "slot groups in local slot order")

    # Routing layers
    require(settings.get("max_routing_layer") == args.top_layer, f"routing up to {args.top_layer} in the flow settings")
    above = sorted(layer for layer in layout["special_layers"] if int(layer[1:]) > int(args.top_layer[1:]))
    used = " ".join(sorted(layout["special_layers"]))
    require(not above, f"power grid within M1 to {args.top_layer} (layers {used})")

    # Scan
    plain = [c["name"] for c in layout["components"] if re.match(r"DFF", c["master"])]
    require(not plain, f"every flop is a scan flop ({len(plain)} plain: {' '.join(plain[:3])})")
    require(counts["flops"] == counts["scan"],
            f"flow report: {counts['scan']:.0f} scan flops of {counts['flops']:.0f}, the spares' included")
    lengths, members = trace_chains(layout, args.scan_chains)
    chained = sorted(spare_flops.intersection(members))
    require(not chained, f"no spare flop in a chain ({len(chained)} found: {' '.join(chained[:3])})")
    scan_flops = sum(1 for c in layout["components"] if c["master"].startswith("SDFH") and c["name"] not in spare_flops)
    require(sum(lengths) == scan_flops and max(lengths) - min(lengths) <= 1,
            f"{args.scan_chains} chains of {lengths} flops hold all {scan_flops} scan flops, "
            f"{len(spare_flops)} spare flops left out")

    return failures


def pair(text):
    low, high = (float(value) for value in text.split(","))
    return low, high


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--counts", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--macro-count", type=int, default=8)
    parser.add_argument("--pin-edge", default="south", choices=["south"])
    parser.add_argument("--pin-layers", type=lambda text: text.split(","), required=True)
    parser.add_argument("--utilization", type=pair, required=True)
    parser.add_argument("--aspect", type=pair, required=True)
    parser.add_argument("--top-layer", default="M6")
    parser.add_argument("--scan-chains", type=int, required=True)
    args = parser.parse_args()
    try:
        failures = check(args)
    except (LayoutError, OSError, KeyError, ValueError, StopIteration) as error:
        print(f"FAIL  check could not run: {error!r}")
        return 1
    print(f"{'FAIL' if failures else 'PASS'}: {len(failures)} of the layout checks failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
