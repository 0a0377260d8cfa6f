# Layout picture for the README
import os
import sys

import klayout.db as db
import klayout.lay as lay


def macro_size(lef):
    # Take SIZE from the macro's LEF, since the DEF reader leaves such cells empty
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["SIZE"]:
                return float(words[1]), float(words[3])
    raise SystemExit(f"layout_picture: no SIZE in {lef}")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: layout_picture.py LAYOUT.def OUT.png")
    source, picture = sys.argv[1], sys.argv[2]
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")

    # Read the placed design with the kit's LEFs
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.join(lef_dir, name) for name in sorted(os.listdir(lef_dir))
                        if name.endswith(".lef") and "DFFHQN" not in name and "DFHV" not in name]
    config.produce_cell_outlines = True
    print(f"layout_picture: reading {source}")
    placed = db.Layout()
    placed.read(source, options)
    top = placed.top_cell()

    # Draw the die, the macros, the standard cells and the pins on layers of their own
    sketch = db.Layout()
    sketch.dbu = placed.dbu
    canvas = sketch.create_cell("curlew_pimc")
    die_layer = sketch.layer(1, 0)
    cell_layer = sketch.layer(2, 0)
    macro_layer = sketch.layer(3, 0)
    pin_layer = sketch.layer(4, 0)
    canvas.shapes(die_layer).insert(top.bbox())
    counts = {"macros": 0, "cells": 0}
    for instance in top.each_inst():
        name = instance.cell.name
        box = instance.bbox()
        if name.startswith("fakeram") or name.startswith("fakeregfile"):
            width, height = macro_size(os.path.join(lef_dir, name + ".lef"))
            outline = db.Box(0, 0, round(width / placed.dbu), round(height / placed.dbu))
            canvas.shapes(macro_layer).insert(outline.transformed(instance.trans))
            counts["macros"] += 1
        elif not name.startswith("TAPCELL"):
            canvas.shapes(cell_layer).insert(box)
            counts["cells"] += 1
    for layer_index in placed.layer_indexes():
        info = placed.get_info(layer_index)
        if info.name.endswith(".PIN") and info.name != "M7.PIN":
            for shape in top.shapes(layer_index).each():
                canvas.shapes(pin_layer).insert(shape.bbox().enlarged(600, 600))
    print(f"layout_picture: {counts['macros']} macros, {counts['cells']} cells")

    # Render with solid fills
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(sketch, False)
    styles = [(die_layer, 0xf4f4f4, 0x404040), (cell_layer, 0x9ab8d8, 0x9ab8d8),
              (macro_layer, 0xd9822b, 0x7a4410), (pin_layer, 0xc0392b, 0xc0392b)]
    for layer_index, fill, frame in styles:
        properties = lay.LayerProperties()
        properties.source = f"{sketch.get_info(layer_index).layer}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(picture, 900, 620)
    print(f"layout_picture: wrote {picture}")


if __name__ == "__main__":
    main()
