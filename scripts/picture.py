#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

TECH_LEF = "asap7_tech_1x_201209.lef"
CELL_LEFS = [f"asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("R", "L", "SL")]
MACROS = ("fakeram7_64x256", "fakeram_256x64", "fakeregfile_128x64", "fakeram7_256x256")
MACRO_LEFS = [f"{macro}.lef" for macro in MACROS]
METALS = [f"M{index}" for index in range(1, 10)]
VIA_PREFIX = "VIA_"
FILLER = re.compile(r"^(FILLER|DECAP|TAPCELL)")
MACRO_SUFFIX = re.compile(r"(\.u_sram)?\.g_macro\.u_macro$")
MACRO_HEIGHT_UM = 2.0  # taller than a standard cell row

# STYLES
# fill colour, frame colour, dither pattern (0 solid, 1 hollow), frame width
STYLES = {
    "die": (0xffffff, 0x404040, 1, 1),
    "filler": (0xebebeb, 0xebebeb, 0, 0),
    "block": (0xd4e2f4, 0x1f4e8c, 0, 2),
    "macro": (0xf2b35e, 0x8a4b00, 0, 1),
    "cell": (0x3a9a5a, 0x3a9a5a, 0, 0),
    "macropin": (0x7030a0, 0x7030a0, 0, 0),
    "pin": (0xd62728, 0xd62728, 0, 0),
    "label": (0x000000, 0x000000, 0, 1),
    "mask": (0xffffff, 0xffffff, 0, 0),
    "frame": (0xffffff, 0x404040, 1, 1),
    "origin": (0xffffff, 0xffffff, 0, 0),
}
WIRE_COLOURS = {
    "M1": 0xb0b0b0, "M2": 0x9db8ec, "M3": 0x9fd4b4, "M4": 0xcfb0e4, "M5": 0x98d0d0,
    "M6": 0xe2c59a, "M7": 0xe8a8cc, "M8": 0xc8c880, "M9": 0xa0a0a0,
}
SUPPLY_COLOUR = 0x8c8c8c
HIGHLIGHT_COLOURS = [0xe000c0, 0x000000, 0x0070e0, 0x00a0a0, 0x8000ff]
CONGESTION_BINS = [(1, "1", 0xffd000, 0xa08000), (2, "2", 0xff7000, 0xa04000),
                   (3, "3", 0xe00000, 0x800000), (4, "4 or more", 0x700000, 0x400000)]
DRAW_ORDER = ["die", "filler", "block", "macro", "cell", "supply", "wiring", "highlight", "congestion",
              "macropin", "pin", "label", "mask", "frame", "legend", "legendtext", "origin"]


def parse_arguments():
    parser = argparse.ArgumentParser(description="Draws a routed DEF to PNG, without the supply mesh.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True, help="PNG file")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--block-lef", action="append", default=[], help="abstract of a hardened block")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--area", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="zoom area in um")
    parser.add_argument("--wiring", nargs="*", default=[], help="metals whose signal wiring is drawn")
    parser.add_argument("--supply", nargs="*", default=[], help="metals whose supply wiring is drawn")
    parser.add_argument("--highlight", action="append", default=[],
                        help="instance name pattern, with * and ? as wildcards and brackets taken literally")
    parser.add_argument("--congestion", help="congestion report of global route")
    arguments = parser.parse_args()
    for metal in arguments.wiring + arguments.supply:
        if metal not in METALS:
            parser.error(f"unknown metal {metal}")
    if arguments.area and (arguments.area[2] <= arguments.area[0] or arguments.area[3] <= arguments.area[1]):
        parser.error("the area must be given as x0 y0 x1 y1 with x1 > x0 and y1 > y0")
    return arguments


def kit_lefs(platform):
    return [os.path.join(platform, "lef", name) for name in [TECH_LEF] + CELL_LEFS + MACRO_LEFS]


def read_layout(arguments):
    lefs = [os.path.abspath(path) for path in kit_lefs(arguments.platform) + arguments.block_lef]
    for path in lefs + [arguments.def_file] + ([arguments.congestion] if arguments.congestion else []):
        if not os.path.isfile(path):
            sys.exit(f"picture: missing {path}")

    # Layer names carry the purpose, so signal wiring (M5), supply wiring (M5.SPECIAL), via geometry
    # (M5.VIA), the design's pins (M5.PIN) and the cells' pins (M5.LEFPIN) land on separate layers.
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.macro_resolution_mode = 1
    config.layer_map = db.LayerMap()
    config.create_other_layers = True
    config.produce_routing = True
    config.routing_suffix = ""
    config.routing_datatype = 0
    config.produce_special_routing = True
    config.special_routing_suffix = ".SPECIAL"
    config.special_routing_datatype = 1
    config.produce_via_geometry = True
    config.via_geometry_suffix = ".VIA"
    config.via_geometry_datatype = 2
    config.via_cellname_prefix = VIA_PREFIX
    config.produce_pins = True
    config.pins_suffix = ".PIN"
    config.pins_datatype = 3
    config.produce_lef_pins = True
    config.lef_pins_suffix = ".LEFPIN"
    config.lef_pins_datatype = 4
    config.produce_labels = True
    config.labels_suffix = ".LABEL"
    config.labels_datatype = 5
    config.produce_lef_labels = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_fills = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.instance_property_name = 1
    config.pin_property_name = 2
    options = db.LoadLayoutOptions()
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    return layout


def layer_of(layout, name):
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            return index
    return None


def block_names(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            names.update(line.split()[1] for line in lef if line.startswith("MACRO "))
    return names


def lef_supply_pins(paths):
    """Supply pin names of each macro, from the USE lines of its LEF."""
    names = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "USE" and words[1] in ("POWER", "GROUND") and pin:
                    names.setdefault(macro, set()).add(pin)
    return names


def def_supply_pins(path):
    names = set()
    inside = False
    pin = None
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] == "PINS":
                inside = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif inside:
                if words[0] == "-":
                    pin = words[1]
                if "USE POWER" in line or "USE GROUND" in line:
                    names.add(pin)
    return names


def glob_regex(pattern):
    parts = [".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern]
    return re.compile("".join(parts) + "$")


def parse_congestion(path):
    number_pattern = r"(-?[\d.]+)"
    bbox_pattern = re.compile(rf"bbox = \({number_pattern}, {number_pattern}\) - "
                              rf"\({number_pattern}, {number_pattern}\) on Layer .*")
    comment_pattern = re.compile(r"comment: capacity:(-?\d+) usage:(-?\d+) congestion:(-?\d+)")
    entries = []
    with open(path) as report:
        for number, line in enumerate(report, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("violation type:"):
                entries.append({"type": text.split(":", 1)[1].strip(), "line": number})
                continue
            if not entries:
                sys.exit(f"picture: {path}:{number}: line before the first violation: {text}")
            if text.startswith("srcs:"):
                continue
            match = comment_pattern.fullmatch(text)
            if match:
                for field, value in zip(("capacity", "usage", "congestion"), match.groups()):
                    entries[-1][field] = int(value)
                continue
            match = bbox_pattern.fullmatch(text)
            if match:
                entries[-1]["bbox"] = db.DBox(*map(float, match.groups()))
                continue
            sys.exit(f"picture: {path}:{number}: unparsed line: {text}")
    for entry in entries:
        if "bbox" not in entry or "congestion" not in entry:
            sys.exit(f"picture: {path}:{entry['line']}: violation without its comment or bbox")
    return entries


def congestion_bin(value):
    chosen = CONGESTION_BINS[0]
    for entry in CONGESTION_BINS:
        if value >= entry[0]:
            chosen = entry
    return chosen


class Picture:
    def __init__(self, dbu, pixel):
        self.layout = db.Layout()
        self.layout.dbu = dbu
        self.top = self.layout.create_cell("picture")
        self.pixel = pixel
        self.layers = {}

    def shapes(self, key, style=None, legend=None):
        if key not in self.layers:
            index = self.layout.layer(db.LayerInfo(len(self.layers) + 1, 0, key))
            self.layers[key] = {"index": index, "style": style or STYLES[key.split()[0]], "legend": legend}
        return self.top.shapes(self.layers[key]["index"])

    def text(self, key, text, where, height):
        """Draws text four times a pixel apart, because the stroke font is one pixel wide."""
        shapes = self.shapes(key, STYLES["label"])

        # The view marks the origin of every text with a dot, which is covered where it stands clear of the
        # letters, left of a legend entry.
        if key == "legendtext":
            origin = db.Box(-self.pixel, -self.pixel, 3 * self.pixel, 3 * self.pixel)
            self.shapes("origin").insert(origin.transformed(where))
        for dx, dy in ((0, 0), (1, 0), (0, 1), (1, 1)):
            shift = db.Trans(db.Vector(dx * self.pixel, dy * self.pixel))
            label = db.Text(text, shift * where, round(height), -1)
            label.halign = db.Text.HAlignCenter if key == "label" else db.Text.HAlignLeft
            label.valign = db.Text.VAlignCenter
            shapes.insert(label)


def text_width(text, height):
    return 0.8 * height * len(text)


def label_lines(text):
    """The name on one line, and split after its middle dot on two."""
    choices = [[text]]
    dots = [index for index, char in enumerate(text) if char == "."]
    if dots:
        middle = min(dots, key=lambda index: abs(2 * index - len(text)))
        choices.append([text[:middle + 1], text[middle + 1:]])
    return choices


def add_label(picture, text, box, height_limit):
    """Puts a name at the centre of box, turned by 90 degrees where the box is taller than wide."""
    along, across = max(box.width(), box.height()), min(box.width(), box.height())
    best = None
    for lines in label_lines(text):
        height = min(height_limit, 0.9 * along / text_width(max(lines, key=len), 1),
                     0.8 * across / (1.7 * len(lines)))
        if best is None or height > best[0] * 1.2:
            best = (height, lines)
    height, lines = best
    if height < 7 * picture.pixel:
        return
    rotation = db.Trans.R90 if box.height() > box.width() else db.Trans.R0
    place = db.Trans(rotation, db.Vector(box.center()))
    for number, line in enumerate(lines):
        offset = round(1.7 * height * ((len(lines) - 1) / 2 - number))
        picture.text("label", line, place * db.Trans(db.Vector(0, offset)), height)


def scale_length(pixel, dbu):
    """A round length in um that spans about 120 pixels."""
    wanted = 120 * pixel * dbu
    power = 10 ** math.floor(math.log10(wanted))
    return min((step * power for step in (1, 2, 5, 10)), key=lambda length: abs(length - wanted))


def draw_rank(item):
    return DRAW_ORDER.index(item[0].split()[0])


def main():
    arguments = parse_arguments()
    source = read_layout(arguments)
    top = source.top_cell()
    dbu = source.dbu
    outline = layer_of(source, "OUTLINE")
    die = top.bbox(outline) if outline is not None else top.bbox()

    # VIEW
    margin_px = 12
    if arguments.area:
        view = db.DBox(*arguments.area).to_itype(dbu)
    else:
        view = die
    pixel = max(1, round(view.width() / (arguments.width - 2 * margin_px)))
    if not arguments.area:
        view = die.enlarged(3 * pixel, 3 * pixel)
    picture = Picture(dbu, pixel)
    picture.shapes("die").insert(die)

    # CELLS
    blocks = block_names(arguments.block_lef)
    macro_supply = lef_supply_pins([os.path.join(arguments.platform, "lef", name) for name in MACRO_LEFS]
                                   + arguments.block_lef)
    pin_layers = [index for index in source.layer_indexes()
                  if source.get_info(index).name.endswith(".LEFPIN")]
    kinds = {}
    outlines = {}
    pins = {}
    for cell in source.each_cell():
        index = cell.cell_index()
        outlines[index] = cell.bbox(outline)
        if cell.name.startswith(VIA_PREFIX) or cell.is_top():
            kinds[index] = None
        elif cell.name in blocks:
            kinds[index] = "block"
        elif FILLER.match(cell.name):
            kinds[index] = "filler"
        elif outlines[index].height() * dbu > MACRO_HEIGHT_UM:
            kinds[index] = "macro"
        else:
            kinds[index] = "cell"
        if kinds[index] in ("block", "macro"):
            supply = macro_supply.get(cell.name, set())
            pins[index] = [shape.bbox() for layer in pin_layers for shape in cell.each_shape(layer)
                           if str(shape.property(2)) not in supply]
    legends = {"filler": "filler, decap, tap", "block": "partition", "macro": "macro",
               "cell": "standard cell"}
    for kind, legend in legends.items():
        picture.shapes(kind, legend=legend)
    patterns = [glob_regex(pattern) for pattern in arguments.highlight]
    for number, pattern in enumerate(arguments.highlight):
        colour = HIGHLIGHT_COLOURS[number % len(HIGHLIGHT_COLOURS)]
        picture.shapes(f"highlight {number}", (colour, colour, 0, 0), pattern)
    matches = [0] * len(patterns)

    # INSTANCES
    named = []
    counts = {}
    for instance in top.each_inst():
        kind = kinds[instance.cell_index]
        if kind is None:
            continue
        counts[kind] = counts.get(kind, 0) + 1
        box = outlines[instance.cell_index].transformed(instance.cplx_trans)
        picture.shapes(kind).insert(box)
        if not patterns and kind not in ("block", "macro"):
            continue
        name = str(instance.property(1)).replace("\\", "")
        for number, pattern in enumerate(patterns):
            if pattern.match(name):
                matches[number] += 1
                picture.shapes(f"highlight {number}").insert(box)
        if kind in ("block", "macro"):
            named.append((kind, name, box))
            shapes = picture.shapes("macropin", legend="block or macro pin")
            for pin in pins[instance.cell_index]:
                shapes.insert(pin.transformed(instance.cplx_trans).enlarged(pixel, pixel))
    print("picture: instances " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
    for pattern, count in zip(arguments.highlight, matches):
        print(f"picture: {count} instances match {pattern}")
        if count == 0:
            sys.exit(f"picture: no instance matches {pattern}")

    # WIRING
    for metal in arguments.supply:
        index = layer_of(source, f"{metal}.SPECIAL")
        if index is None:
            sys.exit(f"picture: no {metal} supply wiring in {arguments.def_file}")
        picture.shapes(f"supply {metal}", (SUPPLY_COLOUR, SUPPLY_COLOUR, 0, 0), f"{metal} supply").insert(
            top.shapes(index))
    for metal in arguments.wiring:
        index = layer_of(source, metal)
        if index is None:
            sys.exit(f"picture: no {metal} signal wiring in {arguments.def_file}")
        colour = WIRE_COLOURS[metal]
        picture.shapes(f"wiring {metal}", (colour, colour, 0, 0), f"{metal} signal").insert(top.shapes(index))
        print(f"picture: {top.shapes(index).size()} {metal} signal shapes")

    # CONGESTION
    if arguments.congestion:
        entries = parse_congestion(arguments.congestion)
        for _, text, fill, frame in CONGESTION_BINS:
            picture.shapes(f"congestion {text}", (fill, frame, 0, 1), f"congestion {text}")
        binned = {}
        for entry in entries:
            text = congestion_bin(entry["congestion"])[1]
            binned[text] = binned.get(text, 0) + 1
            picture.shapes(f"congestion {text}").insert(entry["bbox"].to_itype(dbu))
        print(f"picture: {len(entries)} congestion entries, "
              + ", ".join(f"{binned.get(text, 0)} at {text}" for _, text, _, _ in CONGESTION_BINS))

    # PINS
    supply_names = def_supply_pins(arguments.def_file)
    left_out = 0
    for index in source.layer_indexes():
        if source.get_info(index).name.endswith(".PIN"):
            for shape in top.shapes(index).each():
                if str(shape.property(2)) in supply_names:
                    left_out += 1
                else:
                    picture.shapes("pin", legend="pin").insert(shape.bbox().enlarged(2 * pixel, 2 * pixel))
    if supply_names:
        print(f"picture: {left_out} shapes of the supply pins {', '.join(sorted(supply_names))} left out")

    # LABELS
    for kind, name, box in named:
        label_box = box & view
        if not label_box.empty():
            limit = (30 if kind == "block" else 14) * pixel
            add_label(picture, MACRO_SUFFIX.sub("", name), label_box, limit)

    # LEGEND
    # Swatches go on layers of their own above the mask, and wrap into rows under the view.
    row = 20 * pixel
    swatch = 12 * pixel
    items = [(key, entry) for key, entry in picture.layers.items()
             if entry["legend"] and not picture.top.begin_shapes_rec_touching(entry["index"], view).at_end()]
    length = scale_length(pixel, dbu)
    x, y = view.left, view.bottom - margin_px * pixel - swatch
    texts = [(key, entry["legend"]) for key, entry in items] + [("scale", f"{length:g} um")]
    if arguments.area:
        x0, y0, x1, y1 = arguments.area
        texts.append(("area", f"x {x0:g} to {x1:g} um, y {y0:g} to {y1:g} um"))
    for key, text in texts:
        symbol = round(length / dbu) if key == "scale" else (0 if key == "area" else swatch)
        width = symbol + swatch // 2 + round(1.2 * text_width(text, swatch)) + 2 * swatch
        if x + width > view.right and x > view.left:
            x, y = view.left, y - row
        if key == "scale":
            bar = db.Box(x, y + swatch // 3, x + symbol, y + 2 * swatch // 3)
            picture.shapes("legendtext", STYLES["label"]).insert(bar)
        elif key != "area":
            style = picture.layers[key]["style"]
            picture.shapes(f"legend {key}", style).insert(db.Box(x, y, x + swatch, y + swatch))
        where = db.Trans(db.Vector(x + symbol + swatch // 2, y + swatch // 2))
        picture.text("legendtext", text, where, swatch)
        x += width
    target = db.Box(view.left - margin_px * pixel, y - margin_px * pixel // 2,
                    view.right + margin_px * pixel, view.top + margin_px * pixel)
    picture.shapes("mask").insert(db.Region(target) - db.Region(view))
    if arguments.area:
        picture.shapes("frame").insert(view)

    # RENDER
    width_px = arguments.width
    height_px = round(width_px * target.height() / target.width())
    widget = lay.LayoutView()
    widget.set_config("background-color", "#ffffff")
    widget.set_config("grid-visible", "false")
    widget.set_config("grid-show-ruler", "false")
    widget.set_config("text-font", "2")
    widget.set_config("apply-text-trans", "true")
    widget.set_config("text-lazy-rendering", "false")
    widget.set_config("cell-box-visible", "false")
    cellview = widget.show_layout(picture.layout, False)
    widget.clear_layers()
    for key, entry in sorted(picture.layers.items(), key=draw_rank):
        fill, frame, dither, line_width = entry["style"]
        info = picture.layout.get_info(entry["index"])
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@{cellview + 1}"
        node.name = key
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = line_width
        widget.insert_layer(widget.end_layers(), node)
    widget.max_hier_levels = 1
    widget.save_image_with_options(arguments.out, width_px, height_px, 0, 0, 0, target.to_dtype(dbu), False)
    area = target.to_dtype(dbu)
    print(f"picture: {arguments.out}, {width_px} x {height_px} pixels, "
          f"{area.width():.1f} x {area.height():.1f} um")


if __name__ == "__main__":
    main()
