#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cells_by_unit  # noqa: E402

# UNIT COLOURS
GROUPS = [
    ("RE ingress", 0xE6194B, lambda unit, sub: unit == "u_ingress"),
    ("DMRS lane 0", 0xF58231, lambda unit, sub: unit == "u_lane0"),
    ("DMRS lane 1", 0xFFB000, lambda unit, sub: unit == "u_lane1"),
    ("DMRS lane 2", 0xBFA400, lambda unit, sub: unit == "u_lane2"),
    ("DMRS lane 3", 0x9A6324, lambda unit, sub: unit == "u_lane3"),
    ("RE buffer", 0xF032E6, lambda unit, sub: unit == "u_re_buffer"),
    ("demapper", 0x911EB4, lambda unit, sub: unit == "u_demapper"),
    ("decoder node engine", 0x4363D8, lambda unit, sub: unit == cells_by_unit.DECODER and sub == "u_node"),
    ("decoder path list", 0x3CB44B, lambda unit, sub: unit == cells_by_unit.DECODER and sub == "u_paths"),
    ("decoder control", 0x42D4F4, lambda unit, sub: unit == cells_by_unit.DECODER),
    ("RB mapper", 0x800000, lambda unit, sub: unit == "u_rb_mapper"),
    ("core control", 0x000075, lambda unit, sub: unit == "u_core_control"),
    ("AHB registers, crossings", 0x469990, lambda unit, sub: unit in ("u_ahb_regs", "u_cdc_config", "u_cdc_status")),
    ("reset, clock gates, top", 0x808080, lambda unit, sub: True),
]
MACRO_COLOUR = 0x000000
PIN_COLOUR = 0xD00000
DIE_COLOUR = 0x000000


def group_of(key):
    for index, (_, _, member) in enumerate(GROUPS):
        if member(*key):
            return index
    raise AssertionError(key)


# LEF SIZES
def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif master and words[:1] == ["SIZE"]:
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    return sizes


# DEF
def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not components or not pins:
        sys.exit(f"layout_picture: {path} has no COMPONENTS or PINS section")
    placed = []
    for entry in components.group(1).split(";"):
        if not entry.strip():
            continue
        match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if not match:
            sys.exit(f"layout_picture: unread component {entry.strip()[:80]!r}")
        name, master, x, y, orient = match.groups()
        placed.append((name.replace("\\", ""), master, int(x), int(y), orient))
    pin_boxes = []
    for entry in pins.group(1).split(";"):
        shape = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if shape and "USE SIGNAL" in entry:
            x1, y1, x2, y2, x, y = (int(value) for value in shape.groups())
            pin_boxes.append((x + x1, y + y1, x + x2, y + y2))
    return units, die, placed, pin_boxes


# DRAWING
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1100)
    args = parser.parse_args()

    platform = cells_by_unit.PLATFORM
    lef_files = glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    lef_files += glob.glob(os.path.join(platform, "lef", "fake*.lef"))
    sizes = read_sizes(lef_files)
    lef_pins = cells_by_unit.read_lef_pins(lef_files)
    with tempfile.TemporaryDirectory() as work:
        drivers = cells_by_unit.wire_drivers(args.design, work)
    try:
        netlist = cells_by_unit.Netlist(args.netlist)
    except cells_by_unit.Unparsed as problem:
        sys.exit(f"layout_picture: {problem}")
    logic, unit_of, _ = cells_by_unit.attribute(netlist, lef_pins, drivers)
    units, die, placed, pin_boxes = read_def(args.def_file)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("layout")
    cell_layers = [layout.layer(index + 1, 0) for index in range(len(GROUPS))]
    macro_layer = layout.layer(100, 0)
    pin_layer = layout.layer(101, 0)
    die_layer = layout.layer(102, 0)
    text_layer = layout.layer(103, 0)

    # Pins are a few tens of nanometres, so each is drawn as a short tick into the die.
    tick = int(3 * units)
    for x1, y1, x2, y2 in pin_boxes:
        if y2 >= die[3]:
            top.shapes(pin_layer).insert(db.Box(x1 - 250, die[3] - tick, x2 + 250, die[3]))
        elif x1 <= die[0]:
            top.shapes(pin_layer).insert(db.Box(die[0], y1 - 250, die[0] + tick, y2 + 250))
        else:
            top.shapes(pin_layer).insert(db.Box(x1, y1, x2, y2))

    drawn = 0
    for name, master, x, y, orient in placed:
        if master not in sizes:
            sys.exit(f"layout_picture: no LEF size for {master}")
        width, height = (int(round(value * units)) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        if master.startswith("fake"):
            top.shapes(macro_layer).insert(box)
            label = name.replace(".u_macro", "").replace("u_polar_decoder.", "").replace("u_re_buffer.", "")
            label = label.replace("u_demapper.u_llr_ram", "demapper LLR").replace("u_decisions", "RF")
            label = label.replace("u_llr_ram", "LLR").replace("u_bank", "RE")
            text = db.Text(label, db.Trans(box.center()))
            text.halign = db.Text.HAlignCenter
            text.valign = db.Text.VAlignCenter
            top.shapes(text_layer).insert(text)
        elif name in logic:
            top.shapes(cell_layers[group_of(unit_of[name])]).insert(box)
            drawn += 1
    top.shapes(die_layer).insert(db.Box(*die))

    # LEGEND
    columns = 5
    swatch = int(3 * units)
    column_width = (die[2] - die[0]) // columns
    row_height = int(6 * units)
    entries = [(label, cell_layers[index]) for index, (label, _, _) in enumerate(GROUPS)] + [("signal pins", pin_layer)]
    for index, (label, layer) in enumerate(entries):
        column, row = index % columns, index // columns
        x = die[0] + column * column_width
        y = die[1] - int(5 * units) - row * row_height
        top.shapes(layer).insert(db.Box(x, y - swatch, x + swatch, y))
        text = db.Text(label, db.Trans(db.Vector(x + swatch + int(1.5 * units), y - swatch // 2)))
        text.valign = db.Text.VAlignCenter
        top.shapes(text_layer).insert(text)
    legend_bottom = die[1] - int(5 * units) - ((len(entries) - 1) // columns + 1) * row_height

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "0")
    view.set_config("apply-text-trans", "false")
    view.set_config("text-color", "#000000")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    def add_layer(layer_index, fill, frame, dither, width=1):
        info = layout.get_info(layer_index)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = width
        view.insert_layer(view.end_layers(), node)

    for index, (_, colour, _) in enumerate(GROUPS):
        add_layer(cell_layers[index], colour, colour, 0, 0)
    add_layer(macro_layer, 0xFFFFFF, MACRO_COLOUR, 1, 2)
    add_layer(pin_layer, PIN_COLOUR, PIN_COLOUR, 0)
    add_layer(die_layer, DIE_COLOUR, DIE_COLOUR, 1, 1)
    add_layer(text_layer, 0x000000, 0x000000, 1)

    margin = int(2 * units)
    area = db.DBox(die[0] - margin, legend_bottom - margin, die[2] + margin, die[3] + margin).transformed(db.DCplxTrans(1.0 / units))
    height = int(round(args.width * area.height() / area.width()))
    view.save_image_with_options(args.out, args.width, height, 0, 1, 0, area, False)
    print(f"layout_picture: {drawn} cells of {len(logic)} logic cells drawn to {args.out} ({args.width} x {height} px)")


if __name__ == "__main__":
    main()
