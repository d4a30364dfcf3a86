#!/usr/bin/env python3
"""Pictures of a routed level for the README and the run records, drawn from its DEF by the open layout viewer."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# A scalable stroke font of the viewer, and the width of its letters against their height
FONT = 2
LETTER_WIDTH = 0.9
ROUTING_GREY = 0xc4c4c4
DIE_FRAME = 0x404040


class PictureError(Exception):
    pass


# Read

def read_def(def_file, lefs):
    for path in lefs + [def_file]:
        if not os.path.isfile(path):
            raise PictureError(f"no file {path}")
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.produce_net_names = True
    config.net_property_name = "net"
    config.produce_inst_names = True
    config.instance_property_name = "inst"
    config.produce_pin_names = True
    config.pin_property_name = "pin"
    # Supply straps go to layers of their own, so that they can be left out
    config.special_routing_suffix = ".SPNET"
    config.special_routing_datatype = 5
    layout = db.Layout()
    layout.read(def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise PictureError(f"{def_file} gives {len(tops)} top cells")
    return layout, tops[0]


def die_box(layout, top):
    for index in layout.layer_indexes():
        if layout.get_info(index).name == "OUTLINE" and not top.shapes(index).is_empty():
            return top.bbox(index).to_dtype(layout.dbu)
    raise PictureError("the DEF has no die area")


def routing_layers(layout):
    return [index for index in layout.layer_indexes() if re.fullmatch(r"M\d+", layout.get_info(index).name or "")]


def signal_routing(layout, top, picked_nets=()):
    """All signal wires in one region, and the wires of the picked nets by name."""
    everything = db.Region()
    picked = {name: db.Region() for name in picked_nets}
    for index in routing_layers(layout):
        shapes = top.shapes(index)
        everything.insert(shapes)
        if picked:
            for shape in shapes.each():
                net = shape.property("net")
                if net in picked:
                    picked[net].insert(shape.polygon)
    return everything, picked


def instances(top, master=None, name_pattern=None):
    found = []
    for inst in top.each_inst():
        if master and inst.cell.name != master:
            continue
        name = inst.property("inst") or ""
        if name_pattern and not re.search(name_pattern, name):
            continue
        found.append((name, inst.bbox()))
    return found


SPARE_COLOUR = "#c2185b"


def draw_spares(picture, top, pixel):
    """Spare groups as magenta marks, a few pixels wide so that each group shows; returns the group count."""
    spares = instances(top, name_pattern=r"^spare_")
    if not spares:
        raise PictureError("no spare cell (spare_*) in the DEF")
    marks = db.Region()
    for _, box in spares:
        marks.insert(box)
    marks.merge()
    picture.draw(marks.sized(picture.dbu(1.5 * pixel)), hex_colour(SPARE_COLOUR))
    return len({re.match(r"spare_(g\d+)_", name).group(1) for name, _ in spares})


def edge_pins(layout, top, die):
    """Pin shapes on each die edge, by edge (west, east, south, north)."""
    tolerance = 0.01
    edges = {"west": [], "east": [], "south": [], "north": []}
    for index in layout.layer_indexes():
        if not (layout.get_info(index).name or "").endswith(".PIN"):
            continue
        for shape in top.shapes(index).each():
            name = shape.property("pin")
            box = shape.dbbox()
            if name is None:
                continue
            if box.left <= die.left + tolerance:
                edges["west"].append((name, box))
            elif box.right >= die.right - tolerance:
                edges["east"].append((name, box))
            elif box.bottom <= die.bottom + tolerance:
                edges["south"].append((name, box))
            elif box.top >= die.top - tolerance:
                edges["north"].append((name, box))
    return edges


# Draw

class Picture:
    """Shapes in layers drawn bottom to top, and labels over everything, all in um."""

    def __init__(self, dbu, area, width):
        self.layout = db.Layout()
        self.layout.dbu = dbu
        self.cell = self.layout.create_cell("picture")
        self.area = area
        self.width = width
        self.height = round(width * area.height() / area.width())
        self.pixel = area.width() / width
        self.styles = []
        self.labels = []

    def layer(self, fill, frame=None, frame_pixels=1, hollow=False):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, frame if frame is not None else fill, frame_pixels, hollow))
        return self.cell.shapes(index)

    def draw(self, region, fill, frame=None, frame_pixels=1, hollow=False):
        self.layer(fill, frame, frame_pixels, hollow).insert(region)

    def dbu(self, um):
        return round(um / self.layout.dbu)

    def box(self, box):
        return db.Region(box.to_itype(self.layout.dbu))

    def label_width(self, string, pixels):
        return LETTER_WIDTH * len(string) * pixels * self.pixel

    def label(self, string, x, y, pixels, colour=0x202020, rotate=False, plate=None):
        """A label centred on (x, y); a plate behind it keeps it clear of the wires."""
        # Centred only, since the viewer marks a text's origin with a dot that shows beside a left-aligned label
        text = db.DText(string, db.DTrans(db.DTrans.R90 if rotate else db.DTrans.R0, x, y), pixels * self.pixel, FONT)
        text.halign = db.HAlign.HAlignCenter
        text.valign = db.VAlign.VAlignCenter
        self.labels.append((text, colour))
        if plate is not None:
            half_width = 0.5 * self.label_width(string, pixels) + 3 * self.pixel
            half_height = 0.5 * pixels * self.pixel + 3 * self.pixel
            if rotate:
                half_width, half_height = half_height, half_width
            self.draw(self.box(db.DBox(x - half_width, y - half_height, x + half_width, y + half_height)), plate)

    def save(self, path):
        text_layers = []
        for colour in dict.fromkeys(colour for _, colour in self.labels):
            shapes = self.layer(colour)
            text_layers.append(len(self.styles) - 1)
            for text, label_colour in self.labels:
                if label_colour == colour:
                    shapes.insert(text)

        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("apply-text-trans", "true")
        view.set_config("drawing-workers", "1")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for index, fill, frame, frame_pixels, hollow in self.styles:
            properties = lay.LayerProperties()
            info = self.layout.get_info(index)
            properties.source = f"{info.layer}/{info.datatype}@1"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.width = frame_pixels
            properties.dither_pattern = 1 if hollow else 0
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()

        # Shapes are drawn oversampled, for smooth wires, but text strokes would come out a third of a pixel
        # wide: the labels are drawn apart at two pixels and patched over the shapes.
        def pixels(shown, oversampling, line_width):
            for position, node in enumerate(view.each_layer()):
                node.visible = ("labels" if position in text_layers else "shapes") in shown
            return view.get_pixels_with_options(self.width, self.height, line_width, oversampling, 0, self.area)

        image = pixels(["shapes"], 3, 0)
        if self.labels:
            image.patch(pixels([], 1, 2).diff(pixels(["labels"], 1, 2)))
        image.write_png(path)
        return os.path.getsize(path)


def hex_colour(text):
    return int(text.lstrip("#"), 16)


def tint(colour, amount):
    """Colour moved towards black by amount (0 to 1)."""
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    channels = [round(value * (1 - amount)) for value in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def wires_in(layout, top, box):
    """Signal wires over a box, clipped to it."""
    shapes = db.RecursiveShapeIterator(layout, top, routing_layers(layout), box, True)
    shapes.max_depth = 0
    return db.Region(shapes) & db.Region(box)


def area(picture, layout, top, boxes, fill, frame, frame_pixels=2):
    """Boxes filled with a colour, with the wires over them in a darker shade of it."""
    region = db.Region()
    wires = db.Region()
    for box in boxes:
        box = box.to_itype(layout.dbu)
        region.insert(box)
        wires += wires_in(layout, top, box)
    picture.draw(region, fill)
    picture.draw(wires, tint(fill, 0.15))
    picture.draw(region, fill, frame, frame_pixels, hollow=True)


# Quadrant

QUAD_PIN_GROUPS = [
    ("slot_", r"slot_"),
    ("ret_", r"ret_"),
    ("req_out_", r"req_out_"),
    ("clk, rst_n", r"(clk|rst_n)$"),
    ("req_in_", r"req_in_"),
    ("bank_", r"bank_"),
    ("dma_", r"dma_"),
    ("cfg_", r"cfg_"),
    ("scan_", r"scan_"),
]
GROUP_COLOURS = ["#1f77b4", "#2ca02c", "#9467bd", "#d62728", "#ff7f0e", "#17becf", "#8c564b", "#e377c2", "#7f7f7f"]


def stack_rows(spans, gap):
    """Rows for spans (left, right) so that none overlaps another in its row."""
    ends = []
    rows = []
    for left, right in spans:
        for row, end in enumerate(ends):
            if left > end + gap:
                ends[row] = right
                rows.append(row)
                break
        else:
            ends.append(right)
            rows.append(len(ends) - 1)
    return rows


def quad_picture(args):
    layout, top = read_def(args.def_file, args.lef)
    die = die_box(layout, top)
    routing, _ = signal_routing(layout, top)
    if routing.is_empty():
        raise PictureError("the DEF has no routed signal wires")

    srams = sorted(instances(top, master=args.sram), key=lambda item: item[1].left)
    if not srams:
        raise PictureError(f"no instance of {args.sram}")
    for name, box in srams:
        if box.empty():
            raise PictureError(f"{name} has no outline; the LEF of {args.sram} is missing")

    # Every signal pin sits on the spine edge, which is the south edge of the quadrant's own view
    edges = edge_pins(layout, top, die)
    pins = edges["south"]
    elsewhere = sum(len(edges[edge]) for edge in ("west", "east", "north"))
    if not pins or elsewhere:
        raise PictureError(f"expected every pin on the south edge, found {len(pins)} there and {elsewhere} elsewhere")
    groups = {label: [] for label, _ in QUAD_PIN_GROUPS}
    others = []
    for name, box in pins:
        for label, pattern in QUAD_PIN_GROUPS:
            if re.match(pattern, name):
                groups[label].append(box)
                break
        else:
            others.append(name)
    if others:
        raise PictureError(f"{len(others)} spine-edge pins in no group, first {sorted(others)[0]}")
    groups = {label: boxes for label, boxes in groups.items() if boxes}

    # Rows of group spans below the pins, stacked so that no two labels meet
    margin = die.width() * 0.012
    pixel = (die.width() + 2 * margin) / args.width
    text_pixels = 14
    spans = []
    for label, boxes in groups.items():
        left = min(box.left for box in boxes)
        right = max(box.right for box in boxes)
        half_label = 0.5 * LETTER_WIDTH * len(label) * text_pixels * pixel
        middle = min(max(0.5 * (left + right), die.left + half_label), die.right - half_label)
        spans.append((left, right, middle, min(left, middle - half_label), max(right, middle + half_label)))
    rows = stack_rows([(span[3], span[4]) for span in spans], 6 * pixel)
    tick = 8 * pixel
    row_height = (text_pixels + 14) * pixel
    title_height = (text_pixels + 12) * pixel
    bottom = die.bottom - tick - (max(rows) + 1) * row_height - 2 * pixel
    picture = Picture(layout.dbu, db.DBox(die.left - margin, bottom, die.right + margin, die.top + title_height),
                      args.width)

    picture.draw(routing, ROUTING_GREY)
    picture.draw(picture.box(die), 0xffffff, DIE_FRAME, 1, hollow=True)

    # SRAMs over the routing
    sram_fill = hex_colour("#fde2a6")
    area(picture, layout, top, [box.to_dtype(layout.dbu) for _, box in srams], sram_fill, hex_colour("#c0392b"),
         frame_pixels=3)
    for name, box in srams:
        centre = box.to_dtype(layout.dbu).center()
        picture.label(name.split(".")[0], centre.x, centre.y, text_pixels, rotate=True, plate=sram_fill)

    spare_groups = draw_spares(picture, top, pixel)

    # Pins as ticks below the edge, coloured by group, with each group's span and name under them
    for (label, boxes), (left, right, middle, _, _), colour, row in zip(groups.items(), spans, GROUP_COLOURS, rows):
        colour = hex_colour(colour)
        ticks = db.Region()
        for box in boxes:
            centre = box.center().x
            width = max(box.width(), 0.8 * pixel)
            ticks.insert(picture.box(db.DBox(centre - width / 2, die.bottom - tick, centre + width / 2, die.bottom)))
        bar_y = die.bottom - tick - row * row_height - 4 * pixel
        if right - left < 4 * pixel:
            ticks.insert(picture.box(db.DBox(left - pixel, bar_y, right + pixel, die.bottom)))
        picture.draw(ticks, colour)
        picture.draw(picture.box(db.DBox(left, bar_y - pixel, max(right, left + 2 * pixel), bar_y + pixel)), colour)
        picture.label(label, middle, bar_y - (4 + text_pixels / 2) * pixel, text_pixels, colour)

    title = f"{top.name}: {len(srams)} SRAMs, {spare_groups} spare groups (magenta), {len(pins):,} spine-edge pins"
    picture.label(title, die.left + 0.5 * picture.label_width(title, text_pixels), die.top + title_height / 2,
                  text_pixels)

    size = picture.save(args.out)
    print(f"picture: {top.name}, {len(srams)} {args.sram}, {spare_groups} spare groups, {len(pins)} spine-edge pins in "
          f"{len(groups)} groups, {picture.width} x {picture.height} px, {size // 1024} KB, {args.out}")


# Top

def top_picture(args):
    layout, top = read_def(args.def_file, args.lef)
    die = die_box(layout, top)
    tree_nets = [args.clock_pin] + args.tree_nets
    routing, tree = signal_routing(layout, top, tree_nets)
    if routing.is_empty():
        raise PictureError("the DEF has no routed signal wires")
    missing = [name for name in tree_nets if tree[name].is_empty()]
    if missing:
        raise PictureError(f"H-tree nets without wires: {' '.join(missing)}")

    quads = instances(top, master=args.block)
    if len(quads) != 4:
        raise PictureError(f"expected four instances of {args.block}, found {len(quads)}")
    for name, box in quads:
        if box.empty():
            raise PictureError(f"{name} has no outline; the LEF of {args.block} is missing")
    quads = [(name, box.to_dtype(layout.dbu)) for name, box in quads]
    middle = die.center()
    north = sorted((item for item in quads if item[1].center().y > middle.y), key=lambda item: item[1].left)
    south = sorted((item for item in quads if item[1].center().y < middle.y), key=lambda item: item[1].left)
    if len(north) != 2 or len(south) != 2:
        raise PictureError("the quadrants are not two pairs north and south of the middle")

    stations = instances(top, name_pattern=args.stations)
    if not stations:
        raise PictureError(f"no cell matches the edge stations' names {args.stations}")
    tree_cell_names = [re.escape(net.removesuffix("_clk")) for net in args.tree_nets]
    tree_cells = instances(top, name_pattern=f"^({'|'.join(tree_cell_names)})$")

    pins = edge_pins(layout, top, die)["west"]
    clock_pins = [box for name, box in pins if name == args.clock_pin]
    if not clock_pins:
        raise PictureError(f"no pin {args.clock_pin} on the west edge")

    # Regions between the quadrants, from their outlines
    west_x = min(box.left for _, box in quads)
    east_x = max(box.right for _, box in quads)
    spine = db.DBox(west_x, max(box.top for _, box in south), east_x, min(box.bottom for _, box in north))
    column = db.DBox(die.left, die.bottom, west_x, die.top)
    channels = [db.DBox(west[1].right, west[1].bottom, east[1].left, west[1].top) for west, east in (north, south)]

    # A row above and below the die for the labels of the column and the channels, which are too narrow for them
    margin = die.width() * 0.02
    pixel = (die.width() + 2 * margin) / args.width
    text_pixels = args.text
    label_row = (text_pixels + 8) * pixel
    picture = Picture(layout.dbu, db.DBox(die.left - margin, die.bottom - label_row, die.right + margin,
                                          die.top + label_row), args.width)

    quad_colours = hex_colour("#d6e4f5"), hex_colour("#2f5f9e")
    spine_colours = hex_colour("#fbe0bd"), hex_colour("#b0600c")
    column_colours = hex_colour("#d7edd2"), hex_colour("#2f7a2a")
    channel_colours = hex_colour("#e4d8f0"), hex_colour("#6a3f93")
    picture.draw(routing, ROUTING_GREY)
    area(picture, layout, top, [box for _, box in quads], *quad_colours)
    area(picture, layout, top, [spine], *spine_colours)
    area(picture, layout, top, [column], *column_colours)
    area(picture, layout, top, channels, *channel_colours)
    picture.draw(picture.box(die), 0xffffff, DIE_FRAME, 1, hollow=True)

    station_region = db.Region()
    for _, box in stations:
        station_region.insert(box)
    picture.draw(station_region.sized(picture.dbu(0.4 * pixel)), hex_colour("#1b5e20"))
    spare_groups = draw_spares(picture, top, pixel)

    # West-edge pins as ticks outside the edge
    ticks = db.Region()
    for _, box in pins:
        middle_y = box.center().y
        ticks.insert(picture.box(db.DBox(die.left - 4 * pixel, middle_y - 0.4 * pixel, die.left,
                                         middle_y + 0.4 * pixel)))
    picture.draw(ticks, 0x606060)

    # H-tree on top, widened to a few pixels
    red = hex_colour("#d01c1c")
    tree_region = db.Region()
    for name in tree_nets:
        tree_region += tree[name]
    picture.draw(tree_region.sized(picture.dbu(1.6 * pixel)), red)
    cell_region = db.Region()
    for _, box in tree_cells:
        cell_region.insert(box)
    picture.draw(cell_region.sized(picture.dbu(3 * pixel)), hex_colour("#7a0000"))
    for box in clock_pins:
        middle_y = box.center().y
        picture.draw(picture.box(db.DBox(die.left - margin, middle_y - 2 * pixel, die.left, middle_y + 2 * pixel)), red)

    # Labels, clear of the trunk on the spine's centre line
    trunk_y = clock_pins[0].center().y
    spine_plate = tint(spine_colours[0], 0.15)
    for name, box in quads:
        compass = ("N" if box.center().y > middle.y else "S") + ("W" if box.center().x < middle.x else "E")
        picture.label(f"{name} ({compass})", box.center().x, box.center().y, text_pixels, quad_colours[1])
    picture.label("spine", spine.left + 0.25 * spine.width(), 0.5 * (trunk_y + spine.top), text_pixels,
                  spine_colours[1], plate=spine_plate)
    picture.label("H-tree", spine.left + 0.5 * spine.width(), 0.5 * (trunk_y + spine.bottom), text_pixels, red,
                  plate=spine_plate)
    column_x = max(column.center().x, die.left - margin + 0.5 * picture.label_width("column", text_pixels) + 8 * pixel)
    picture.label("column", column_x, die.top + 0.5 * label_row, text_pixels, column_colours[1])
    for box, y in zip(channels, (die.top + 0.5 * label_row, die.bottom - 0.5 * label_row)):
        picture.label("channel", box.center().x, y, text_pixels, channel_colours[1])

    size = picture.save(args.out)
    in_column = sum(1 for _, box in stations if column.contains(box.to_dtype(layout.dbu).center()))
    print(f"picture: {top.name}, {len(quads)} {args.block}, {spare_groups} spare groups, {len(stations)} edge-station cells, {in_column} of them "
          f"in the column, {len(tree_nets)} H-tree nets, {len(tree_cells)} H-tree cells, {len(pins)} west-edge pins, "
          f"{picture.width} x {picture.height} px, {size // 1024} KB, {args.out}")


def main():
    parser = argparse.ArgumentParser()
    levels = parser.add_subparsers(dest="level", required=True)
    quad = levels.add_parser("quad", help="the quadrant: SRAMs and spine-edge pins over the routing")
    quad.add_argument("--sram", default="fakeram7_256x32")
    quad.add_argument("--width", type=int, default=900, help="pixels")
    top = levels.add_parser("top", help="the block: quadrants, spine, column, channels and the H-tree")
    top.add_argument("--block", default="mic_quad")
    top.add_argument("--stations", default=r"^g_edge\[\d+\]\.u_edge\.", help="edge-station cells, by name")
    top.add_argument("--clock-pin", default="array_clk")
    top.add_argument("--tree-nets", nargs="+", default=[
        "htree_root_clk", "htree_repeat_clk", "htree_mid_w_clk", "htree_mid_e_clk",
        "htree_tap_w_n_clk", "htree_tap_w_s_clk", "htree_tap_e_n_clk", "htree_tap_e_s_clk"])
    top.add_argument("--width", type=int, default=840, help="pixels")
    top.add_argument("--text", type=float, default=24, help="label height in pixels")
    for level in (quad, top):
        level.add_argument("--def", dest="def_file", required=True)
        level.add_argument("--lef", nargs="+", required=True)
        level.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        if args.level == "quad":
            quad_picture(args)
        else:
            top_picture(args)
    except PictureError as error:
        sys.exit(f"picture: {error}")


if __name__ == "__main__":
    main()
