# Layout picture of a merged GDS

import argparse
import fnmatch
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

BOUNDARY = db.LayerInfo(100, 0)
DIE_AREA = db.LayerInfo(235, 0)
INSTANCE_NAME = 1
PHYSICAL_CELLS = r"^(FILLER|DECAP|TAPCELL)"
SRAM_ROLES = {"fakeram_256x128": "data SRAM", "fakeram7_64x28": "tag SRAM"}
SRAM_COLORS = ["#e07b00", "#7b2cbf", "#1b9e77", "#d81b60"]
BACKGROUND = "#ffffff"
INK = "#1a1a1a"
TOP_CELL_COLOR = "#3a6ea5"
PARTITION_CELL_COLOR = "#d4d4d4"
DIE_COLOR = "#7a7a7a"
MARGIN = 0.03
LABEL_PIXELS = 17
LEGEND_PIXELS = 13


class PictureError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Draw partitions, SRAMs and standard cells of a GDS as a small PNG.")
    parser.add_argument("--gds", required=True, help="merged GDS file")
    parser.add_argument("--top", required=True, help="top cell to draw")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
    parser.add_argument("--partitions", default="koala_bank,koala_mac",
                        help="comma-separated partition cell names")
    parser.add_argument("--srams", default="fakeram*", help="SRAM cell name pattern")
    parser.add_argument("--expect", action="append", default=[], metavar="CELL=COUNT[,CELL=COUNT]",
                        help="exact number of instances of a partition or SRAM cell under the top")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF giving the size of a macro whose GDS cell is empty")
    parser.add_argument("--lef-dir", default=default_lef_dir(),
                        help="directory searched for CELL.lef (default: the ASAP7 platform's lef)")
    arguments = parser.parse_args()
    if not 200 <= arguments.width <= 4000:
        parser.error("--width must be between 200 and 4000 pixels")
    arguments.partitions = [name for name in arguments.partitions.split(",") if name]
    arguments.expect = parse_expectations(parser, arguments.expect)
    return arguments


def default_lef_dir():
    if os.environ.get("PLATFORM_DIR"):
        return os.path.join(os.environ["PLATFORM_DIR"], "lef")
    if os.environ.get("FLOW_HOME"):
        return os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    return ""


def parse_expectations(parser, items):
    expected = {}
    for item in items:
        for pair in item.split(","):
            match = re.fullmatch(r"\s*([\w$*.\[\]-]+)\s*=\s*(\d+)\s*", pair)
            if not match:
                parser.error(f"--expect takes CELL=COUNT, not '{pair}'")
            expected[match.group(1)] = int(match.group(2))
    return expected


def base_name(cell_name):
    # A cell renamed on a name clash while merging GDS keeps its name before the '$'.
    return cell_name.split("$")[0]


def load_layout(path, top_name):
    if not os.path.isfile(path):
        raise PictureError(f"GDS file not found: {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise PictureError(f"cannot read GDS {path}: {error}") from error
    top = layout.cell(top_name)
    if top is None:
        names = ", ".join(cell.name for cell in layout.top_cells())
        raise PictureError(f"top cell {top_name} not in {path} (its top cells: {names})")
    return layout, top


def lef_sizes(lef_files, lef_dir, cell_names):
    sizes = {}
    candidates = list(lef_files)
    for name in cell_names:
        candidates.append(os.path.join(lef_dir, name + ".lef"))
    for path in candidates:
        if not os.path.isfile(path):
            continue
        with open(path) as lef:
            text = lef.read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            if name not in cell_names or name in sizes:
                continue
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            origin = re.search(r"\bORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)", body)
            if not size:
                continue
            x, y = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
            sizes[name] = db.DBox(-x, -y, -x + float(size.group(1)), -y + float(size.group(2)))
    return sizes


def cell_extent(layout, cell):
    die_layer = layout.find_layer(DIE_AREA)
    if die_layer is not None and not cell.shapes(die_layer).is_empty():
        return db.Region(cell.shapes(die_layer)).bbox()
    return cell.bbox()


def find_instances(layout, top, partition_names, sram_pattern, lef_files, lef_dir):
    targets = {}
    for cell in layout.each_cell():
        name = base_name(cell.name)
        if name in partition_names:
            targets[cell.cell_index()] = ("partition", name)
        elif fnmatch.fnmatchcase(name, sram_pattern):
            targets[cell.cell_index()] = ("sram", name)

    # Size empty macros from their LEF
    # The flow writes SRAM cells into the GDS without shapes, so their
    # outline comes from the macro's SIZE.
    extents = {}
    empty = set()
    for index, (_, name) in targets.items():
        box = cell_extent(layout, layout.cell(index))
        if box.empty():
            empty.add(name)
        else:
            extents[index] = box
    sizes = lef_sizes(lef_files, lef_dir, empty) if empty else {}
    for index, (_, name) in targets.items():
        if index in extents:
            continue
        if name not in sizes:
            raise PictureError(f"cell {name} has no shapes and no LEF macro gives its size "
                               f"(searched {lef_dir or 'no LEF directory'} and --lef)")
        extents[index] = sizes[name].to_itype(layout.dbu)

    # Walk the hierarchy below the top
    found = []
    iterator = db.RecursiveInstanceIterator(layout, top)
    iterator.targets = list(targets)
    while not iterator.at_end():
        index = iterator.inst_cell().cell_index()
        kind, name = targets[index]
        transformation = iterator.trans() * iterator.inst_trans()
        path = [element.inst() for element in iterator.path()] + [iterator.current_inst_element().inst()]
        names = [str(inst.property(INSTANCE_NAME) or inst.cell.name) for inst in path]
        found.append({
            "kind": kind,
            "cell": name,
            "cell_index": index,
            "name": names[-1],
            "path": "/".join(names),
            "box": extents[index].transformed(transformation),
            "transformation": transformation,
        })
        iterator.next()
    return found


def check_expectations(found, expected, partition_names, sram_pattern):
    counts = {}
    for item in found:
        counts[item["cell"]] = counts.get(item["cell"], 0) + 1
    errors = []
    for name, count in expected.items():
        if name not in partition_names and not fnmatch.fnmatchcase(name, sram_pattern):
            errors.append(f"{name} is neither a partition ({', '.join(partition_names)}) "
                          f"nor an SRAM ({sram_pattern})")
        elif counts.get(name, 0) != count:
            errors.append(f"{name}: expected {count}, found {counts.get(name, 0)}")
    return counts, errors


def cell_region(layout, cell, skip):
    boundary = layout.find_layer(BOUNDARY)
    if boundary is None:
        return db.Region()
    shapes = db.RecursiveShapeIterator(layout, cell, boundary)
    shapes.unselect_cells(skip)
    region = db.Region(shapes)
    region.merge()
    return region


def standard_cells(layout, top, found):
    physical = [cell.cell_index() for cell in layout.each_cell()
                if re.match(PHYSICAL_CELLS, cell.name)]
    macros = list({item["cell_index"] for item in found})

    # Collect the top's own cells
    top_region = cell_region(layout, top, physical + macros)

    # Collect the cells inside each partition
    partition_region = db.Region()
    per_cell = {}
    for item in found:
        if item["kind"] != "partition":
            continue
        index = item["cell_index"]
        if index not in per_cell:
            inner = [other for other in macros if other != index]
            per_cell[index] = cell_region(layout, layout.cell(index), physical + inner)
        partition_region += per_cell[index].transformed(item["transformation"])
    return top_region, partition_region


def text(string, x, y, height, horizontal):
    label = db.Text(string, db.Trans(x, y))
    label.size = height
    label.halign = horizontal
    label.valign = db.VAlign.VAlignCenter
    return label


def text_width(string, height):
    # The view's sans font advances by up to 0.93 of the text size per character.
    return round(0.95 * height * len(string))


def frame(box, thickness):
    outer = db.Region(box)
    return outer - outer.sized(-thickness)


def build_picture(layout, top, found, counts, top_region, partition_region, width):
    dbu = layout.dbu
    die = cell_extent(layout, top)
    if die.empty():
        raise PictureError(f"top cell {top.name} is empty")
    pixel = die.width() * (1 + 2 * MARGIN) / width
    line = max(1, round(2 * pixel))

    picture = db.Layout()
    picture.dbu = dbu
    cell = picture.create_cell("picture")
    layers = {}

    def layer(name):
        if name not in layers:
            layers[name] = picture.layer(len(layers) + 1, 0, name)
        return cell.shapes(layers[name])

    # Place cell areas and die outline
    layer("partition_cells").insert(partition_region)
    layer("top_cells").insert(top_region)
    layer("die").insert(frame(die, max(1, line // 2)))

    # Fill SRAMs and outline partitions
    srams = sorted({item["cell"] for item in found if item["kind"] == "sram"},
                   key=lambda name: (list(SRAM_ROLES) + [name]).index(name))
    for item in found:
        if item["kind"] == "sram":
            layer("sram:" + item["cell"]).insert(item["box"])
    label_height = round(LABEL_PIXELS * pixel)
    for item in found:
        if item["kind"] != "partition":
            continue
        layer("partition").insert(frame(item["box"], line))
        center = item["box"].center()
        back = db.Box(center.x, center.y, center.x, center.y).enlarged(
            text_width(item["name"], label_height) // 2 + label_height // 2, label_height)
        layer("label_back").insert(back)
        layer("text").insert(text(item["name"], center.x, center.y, label_height,
                                  db.HAlign.HAlignCenter))

    # Add legend below the die
    entries = [("top_cells", f"{top.name} standard cells")]
    if not partition_region.is_empty():
        entries.append(("partition_cells", "partition standard cells"))
    if any(item["kind"] == "partition" for item in found):
        entries.append(("partition", "partition outline"))
    for name in srams:
        role = SRAM_ROLES.get(name, "SRAM")
        entries.append(("sram:" + name, f"{role} {name} ({counts[name]})"))
    legend_height = round(LEGEND_PIXELS * pixel)
    swatch = db.Box(0, -legend_height // 2, round(1.8 * legend_height), legend_height // 2)
    entry_width = max(text_width(description, legend_height) for _, description in entries) \
        + swatch.width() + legend_height
    columns = max(1, min(len(entries), die.width() // entry_width))
    column_width = die.width() // columns
    for position, (key, description) in enumerate(entries):
        row, column = divmod(position, columns)
        x = die.left + column * column_width
        y = die.bottom - round((2.2 * row + 1.8) * legend_height)
        box = swatch.moved(x, y)
        layer(key).insert(frame(box, line) if key == "partition" else box)
        layer("text").insert(text(description, box.right + legend_height // 2, y, legend_height,
                                  db.HAlign.HAlignLeft))
    return picture, cell, layers, srams


def render(picture, cell, layers, srams, out, width):
    colors = {
        "text": (INK, INK),
        "label_back": (BACKGROUND, BACKGROUND),
        "partition": (INK, INK),
        "die": (DIE_COLOR, DIE_COLOR),
        "top_cells": (TOP_CELL_COLOR, TOP_CELL_COLOR),
        "partition_cells": (PARTITION_CELL_COLOR, PARTITION_CELL_COLOR),
    }
    for position, name in enumerate(srams):
        color = SRAM_COLORS[position % len(SRAM_COLORS)]
        colors["sram:" + name] = (color, INK)

    view = lay.LayoutView()
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.set_config("drawing-workers", "1")
    index = view.show_layout(picture, False)
    view.active_cellview().cell = cell
    view.clear_layers()

    # Draw the last listed layer on top
    order = ["partition_cells", "top_cells", "die"] + ["sram:" + name for name in srams] + \
            ["partition", "label_back", "text"]
    for name in order:
        if name not in layers:
            continue
        fill, outline = colors[name]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{picture.get_info(layers[name]).layer}/0@{index + 1}"
        properties.name = name
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(outline[1:], 16)
        properties.dither_pattern = 0
        properties.width = 1 if name.startswith("sram:") else 0
        view.insert_layer(view.end_layers(), properties)

    view.max_hier()
    # Remove an older picture first, so that a failed render leaves none
    if os.path.exists(out):
        os.remove(out)
    bounds = cell.dbbox()
    margin = bounds.width() * MARGIN
    bounds = bounds.enlarged(margin, margin)
    height = max(1, round(width * bounds.height() / bounds.width()))
    try:
        view.save_image_with_options(out, width, height, 0, 2, 0, bounds, False)
    except RuntimeError as error:
        raise PictureError(f"cannot write {out}: {error}") from error
    return height


def main():
    arguments = parse_arguments()
    try:
        print(f"layout_picture: reading {arguments.gds}")
        layout, top = load_layout(arguments.gds, arguments.top)

        print(f"layout_picture: walking {top.name} for {', '.join(arguments.partitions)} "
              f"and {arguments.srams}")
        found = find_instances(layout, top, arguments.partitions, arguments.srams,
                               arguments.lef, arguments.lef_dir)
        counts, errors = check_expectations(found, arguments.expect, arguments.partitions,
                                            arguments.srams)
        for item in found:
            box = item["box"].to_dtype(layout.dbu)
            print(f"layout_picture:   {item['kind']:9} {item['cell']:18} {item['path']} "
                  f"({box.left:.2f}, {box.bottom:.2f}) {box.width():.2f} x {box.height():.2f} um")
        summary = ", ".join(f"{name}={count}" for name, count in sorted(counts.items()))
        print(f"layout_picture: found {summary or 'no partition and no SRAM'}")
        if errors and not counts:
            errors.insert(0, f"no partition and no SRAM under {top.name}")
        if errors:
            raise PictureError("; ".join(errors))

        print("layout_picture: collecting standard cells")
        top_region, partition_region = standard_cells(layout, top, found)
        print(f"layout_picture: {top_region.area() * layout.dbu ** 2:.0f} um2 of {top.name} "
              f"cells, {partition_region.area() * layout.dbu ** 2:.0f} um2 in partitions")

        picture, cell, layers, srams = build_picture(layout, top, found, counts, top_region,
                                                     partition_region, arguments.width)
        height = render(picture, cell, layers, srams, arguments.out, arguments.width)
    except PictureError as error:
        print(f"layout_picture: ERROR: {error}", file=sys.stderr)
        return 1
    if not os.path.isfile(arguments.out) or os.path.getsize(arguments.out) == 0:
        print(f"layout_picture: ERROR: no picture written to {arguments.out}", file=sys.stderr)
        return 1
    print(f"layout_picture: wrote {arguments.out} ({arguments.width} x {height} pixels, "
          f"{os.path.getsize(arguments.out) // 1024} kB)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
