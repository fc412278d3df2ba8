"""Draw a placed or routed database as a PNG: macros, cells coloured by top-level instance, pins.

    openroad -python -exit scripts/layout_picture.py dump DATABASE.odb OUT.json
    $PYTHON_EXE scripts/layout_picture.py draw OUT.json OUT.png
"""
import json
import sys
import zlib


def dump(database, out):
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    def box(shape):
        return [shape.xMin() / dbu, shape.yMin() / dbu, shape.xMax() / dbu, shape.yMax() / dbu]

    shapes = {"die": box(block.getDieArea()), "macros": [], "cells": [], "pins": []}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            shapes["macros"].append([inst.getName(), inst.getOrient()] + box(inst.getBBox()))
        elif inst.isPlaced() and master.getType() not in ("CORE_WELLTAP", "CORE_SPACER"):
            group = inst.getName().split("/")[0]
            shapes["cells"].append([group if group.startswith("u_") else "top"] + box(inst.getBBox()))
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for shape in pin.getBoxes():
                shapes["pins"].append(box(shape))
    with open(out, "w") as stream:
        json.dump(shapes, stream)


def draw(shapes_file, out):
    import klayout.db as kdb
    import klayout.lay as klay

    shapes = json.load(open(shapes_file))
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    layers = {}

    def layer(name, number):
        if name not in layers:
            layers[name] = layout.layer(number, 0, name)
        return layers[name]

    def rect(values):
        return kdb.DBox(*values)

    top.shapes(layer("die", 1)).insert(rect(shapes["die"]))
    for name, orient, *values in shapes["macros"]:
        top.shapes(layer("macro", 2)).insert(rect(values))
        top.shapes(layer("macro", 2)).insert(kdb.DText(f"{name} {orient}", values[0] + 2, values[1] + 2))
    for group, *values in shapes["cells"]:
        top.shapes(layer("cells " + group, 100 + zlib.crc32(group.encode()) % 100)).insert(rect(values))
    for x0, y0, x1, y1 in shapes["pins"]:
        top.shapes(layer("pin", 3)).insert(kdb.DBox(x0 - 0.6, y0 - 0.6, x1 + 0.6, y1 + 0.6))

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "3")
    view.create_layout(True)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell = view.active_cellview().layout().top_cell()
    colours = [0xff0000, 0x00a000, 0x0000ff, 0xff8000, 0xa000a0, 0x00a0a0, 0x808000, 0x804000, 0x000000, 0xff00ff, 0x4080ff]
    index = 0
    for number in layout.layer_indexes():
        info = layout.get_info(number)
        node = klay.LayerPropertiesNode()
        node.source = f"{info.layer}/0@1"
        node.name = info.name
        if info.name == "die":
            node.fill_color, node.frame_color, node.dither_pattern = 0xffffff, 0x000000, 1
        elif info.name == "macro":
            node.fill_color, node.frame_color, node.dither_pattern = 0xc0c0c0, 0x404040, 0
        elif info.name == "pin":
            node.fill_color, node.frame_color, node.dither_pattern = 0x000000, 0x000000, 0
        else:
            colour = colours[index % len(colours)]
            index += 1
            node.fill_color, node.frame_color, node.dither_pattern = colour, colour, 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(out, 900, 800)


if __name__ == "__main__":
    if len(sys.argv) != 4 or sys.argv[1] not in ("dump", "draw"):
        sys.exit(__doc__)
    (dump if sys.argv[1] == "dump" else draw)(sys.argv[2], sys.argv[3])
