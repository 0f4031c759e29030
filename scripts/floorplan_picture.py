#!/usr/bin/env python3
"""Draw the placed cells, SRAMs, keep-out and spare clusters of a DEF, without wires."""

import argparse
import os
import re
import tempfile

import klayout.db as db
import klayout.lay as lay

# LAYERS
# Drawing layer, fill colour and frame colour of each class of shape.
STYLES = {
    "die": (1, 0x000000, 0x808080),
    "cell": (2, 0x5a6470, 0x5a6470),
    "macro": (3, 0x2f6f3e, 0x9fe07f),
    "keepout": (4, 0x1d5566, 0x4fb0cc),
    "spare": (5, 0xff3030, 0xff3030),
    "revision": (6, 0xffd000, 0xffd000),
}


def sizes(lef_paths):
    found = {}
    for path in lef_paths:
        text = open(path).read()
        for master, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            found[master] = (float(width), float(height))
    return found


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    components = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
        components.append((name, master, float(x) / units, float(y) / units, orient))
    keepouts = []
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if blockages:
        for coordinates in re.findall(r"- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", blockages.group(1)):
            x1, y1, x2, y2 = (float(value) / units for value in coordinates)
            if abs((x2 - x1) - (y2 - y1)) < 1.0:
                keepouts.append((x1, y1, x2, y2))
    return die, components, keepouts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("image")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=2400)
    arguments = parser.parse_args()

    size_of = sizes(arguments.lef)
    die, components, keepouts = read_def(arguments.def_file)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in STYLES.items()}

    def box(kind, x1, y1, x2, y2):
        top.shapes(layers[kind]).insert(db.DBox(x1, y1, x2, y2))

    x1, y1, x2, y2 = die
    edge = 4.0
    for outline in ((x1, y1, x2, y1 + edge), (x1, y2 - edge, x2, y2), (x1, y1, x1 + edge, y2), (x2 - edge, y1, x2, y2)):
        box("die", *outline)
    for x1, y1, x2, y2 in keepouts:
        box("keepout", x1, y1, x2, y2)
    drawn = {kind: 0 for kind in STYLES}
    for name, master, x, y, orient in components:
        if master.startswith(("sg13g2_fill_", "sg13g2_decap_")):
            continue
        if master not in size_of:
            raise SystemExit(f"no size for {master} ({name})")
        width, height = size_of[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master.startswith("RM_IHPSG13_"):
            kind = "macro"
        elif name.startswith("spare_"):
            kind = "spare"
        elif "u_revision" in name:
            kind = "revision"
        else:
            kind = "cell"
        box(kind, x, y, x + width, y + height)
        drawn[kind] += 1
    if not drawn["macro"] or not drawn["cell"]:
        raise SystemExit(f"nothing to draw in {arguments.def_file}")

    # Spares are a few microns wide, so each one also gets a mark that shows at the
    # size of the whole die.
    mark = 12.0
    for name, master, x, y, orient in components:
        if name.startswith("spare_"):
            box("spare", x - mark / 2, y - mark / 2, x + mark / 2, y + mark / 2)

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    with tempfile.TemporaryDirectory() as folder:
        drawing = os.path.join(folder, "floorplan.oas")
        layout.write(drawing)
        index = view.load_layout(drawing, True)
    for kind, (number, fill, frame) in STYLES.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = int(arguments.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(arguments.image, arguments.width, height)
    print(f"{arguments.image}: {drawn['cell']} cells, {drawn['macro']} SRAMs, {drawn['spare']} spare cells, "
          f"{drawn['revision']} revision ties, {len(keepouts)} keep-out")


if __name__ == "__main__":
    main()
