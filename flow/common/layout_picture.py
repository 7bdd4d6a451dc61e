# Layout picture

import re
import sys

if len(sys.argv) < 4 or sys.argv[1] not in ("read", "draw"):
    print("usage: openroad -python -exit layout_picture.py read DATABASE DATA\n"
          "       $PYTHON_EXE layout_picture.py draw DATA PNG [SLICE_DATA] [WIDTH]", file=sys.stderr)
    sys.exit(2)

# Write the outline, cells, macros and signal pins of a database as text in microns
# OpenROAD's Python has odb but not KLayout, so reading and drawing are two runs of this file.
if sys.argv[1] == "read":
    import os
    import odb

    if not os.path.isfile(sys.argv[2]):
        print(f"picture: no database {sys.argv[2]}", file=sys.stderr)
        sys.exit(1)
    print(f"picture: reading {sys.argv[2]}")
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[2])
    block = database.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()

    def box_text(box):
        return " ".join(f"{value / micron:.3f}" for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    counts = {"cell": 0, "macro": 0, "pin": 0}
    with open(sys.argv[3], "w") as data:
        data.write(f"design {block.getName()}\n")
        data.write(f"die {box_text(block.getDieArea())}\n")
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.getType() == "BLOCK":
                data.write(f"macro {inst.getName()} {master.getName()} {inst.getOrient()} {box_text(inst.getBBox())}\n")
                counts["macro"] += 1
            elif master.getType() == "CORE" and inst.isPlaced():
                data.write(f"cell {inst.getName()} {box_text(inst.getBBox())}\n")
                counts["cell"] += 1
        for bterm in block.getBTerms():
            if bterm.getSigType() not in ("POWER", "GROUND"):
                data.write(f"pin {bterm.getName()} {box_text(bterm.getBBox())}\n")
                counts["pin"] += 1
    print(f"picture: wrote {sys.argv[3]} ({counts['cell']} cells, {counts['macro']} macros, {counts['pin']} pins)")
    sys.exit(0)

import klayout.db as db
import klayout.lay as lay

data_file = sys.argv[2]
output = sys.argv[3]
slice_file = sys.argv[4] if len(sys.argv) > 4 and sys.argv[4] else None
width = int(sys.argv[5]) if len(sys.argv) > 5 else 1200

# Read the data
print(f"picture: reading {data_file}")
records = [line.split() for line in open(data_file)]
design = next(record[1] for record in records if record[0] == "design")
die = db.DBox(*[float(value) for value in next(record[1:] for record in records if record[0] == "die")])
cells = [(record[1], db.DBox(*[float(value) for value in record[2:6]])) for record in records if record[0] == "cell"]
macros = [(record[1], record[2], record[3], db.DBox(*[float(value) for value in record[4:8]]))
          for record in records if record[0] == "macro"]
pins = [(record[1], db.DBox(*[float(value) for value in record[2:6]])) for record in records if record[0] == "pin"]

# Name the units and pin groups of each level
# A unit is the first level of the instance name. The fabric stages share one unit, so their flops are told
# apart by the register names of the stage.
if design == "tbin_top":
    units = {
        "u_front": "#4e79a7",
        "u_expand": "#f28e2b",
        "u_distribute": "#e15759",
        "u_collect": "#76b7b2",
        "u_events": "#59a14f",
        "u_registers": "#edc948",
        "u_apb": "#b07aa1",
        "u_fabric_pipe west": "#9c755f",
        "u_fabric_pipe east": "#ff9da7",
    }
    pin_groups = [
        ("intake, resolve", r"intake_|resolve_", "#1f3a93"),
        ("APB", r"apb_", "#c2185b"),
        ("sorted list", r"list_", "#1b7837"),
        ("fabric in", r"fab_in_", "#8c510a"),
        ("fabric out", r"fab_out_", "#01665e"),
        ("scan", r"scan_", "#6a3d9a"),
        ("clocks, resets", r"", "#000000"),
    ]
else:
    units = {
        "u_manager": "#4e79a7",
        "u_buffers": "#f28e2b",
        "u_entry_store": "#e15759",
        "u_command": "#59a14f",
        "u_output": "#b07aa1",
    }
    pin_groups = [
        ("command", r"command_", "#1f3a93"),
        ("list", r"list_", "#1b7837"),
        ("events", r"event_", "#c2185b"),
        ("scan", r"scan_", "#6a3d9a"),
        ("clock, reset", r"", "#000000"),
    ]
rest = "rest (buffers, clock tree)"
units[rest] = "#c4c4c4"

# Size everything in pixels of the picture, which is about 4% wider than the die
pixel = die.width() / width * 1.04
text_height = 13 * pixel
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
styles = []


def add_layer(fill, frame, hollow=False, line_width=1):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((len(styles) + 1, fill, frame, hollow, line_width))
    return top.shapes(index)


# Font 2 is KLayout's plain sans-serif stroke font, which scales with the picture unlike the default one.
def add_text(shapes, text, x, y, height, center=False):
    label = db.DText(text, x, y)
    label.size = height
    label.font = 2
    label.halign = db.HAlign.HAlignCenter if center else db.HAlign.HAlignLeft
    label.valign = db.VAlign.VAlignCenter
    shapes.insert(label)


# Draw the die and the macros
die_shapes = add_layer("#ffffff", "#000000", hollow=True, line_width=2)
die_shapes.insert(die)
block_shapes = add_layer("#eeeeee", "#555555", line_width=2)
sram_shapes = add_layer("#a0a0a0", "#404040")

# Give text layers a white frame to hide the origin mark that KLayout draws beside each text
label_shapes = add_layer("#000000", "#ffffff", hollow=True)
if design == "tbin_top":
    slice_records = [line.split() for line in open(slice_file)] if slice_file else []
    srams = [db.DBox(*[float(value) for value in record[4:8]]) for record in slice_records if record[0] == "macro"]
    sram_bottom = min([sram.bottom for sram in srams], default=0)
    for name, master, orient, box in macros:
        block_shapes.insert(box)
        flip_x = orient in ("MY", "R180")
        flip_y = orient in ("MX", "R180")
        for sram in srams:
            left = box.right - sram.right if flip_x else box.left + sram.left
            bottom = box.top - sram.top if flip_y else box.bottom + sram.bottom
            sram_shapes.insert(db.DBox(left, bottom, left + sram.width(), bottom + sram.height()))
        label_y = box.top - sram_bottom / 2 if flip_y else box.bottom + sram_bottom / 2
        index = re.search(r"\d+", name)
        add_text(label_shapes, f"slice {index.group() if index else name}", box.center().x, label_y, 18 * pixel,
                 center=True)
else:
    for name, master, orient, box in macros:
        sram_shapes.insert(box)
        bank = re.search(r"bank\\?\[(\d+)", name)
        label = f"bank {bank.group(1)}" if bank else name.split("/")[-2].replace("u_", "").replace("_sram", "")
        add_text(label_shapes, label, box.center().x, box.center().y, text_height, center=True)

# Draw the cells by unit
unit_shapes = {unit: add_layer(color, color) for unit, color in units.items()}
for name, box in cells:
    unit = name.split("/")[0]
    if unit == "u_fabric_pipe":
        unit += " east" if "east" in name or "out_valid" in name else " west"
    unit_shapes.get(unit, unit_shapes[rest]).insert(box)

# Mark each pin by a tick outside its edge
tick = 10 * pixel
group_shapes = [add_layer(color, color) for label, pattern, color in pin_groups]
for name, box in pins:
    group = next(index for index, (label, pattern, color) in enumerate(pin_groups) if re.match(pattern, name))
    x = box.center().x
    y = box.center().y
    distances = [x - die.left, die.right - x, y - die.bottom, die.top - y]
    edge = distances.index(min(distances))
    half = max(box.width(), box.height(), pixel) / 2
    if edge == 0:
        marker = db.DBox(die.left - tick - pixel, y - half, die.left - pixel, y + half)
    elif edge == 1:
        marker = db.DBox(die.right + pixel, y - half, die.right + tick + pixel, y + half)
    elif edge == 2:
        marker = db.DBox(x - half, die.bottom - tick - pixel, x + half, die.bottom - pixel)
    else:
        marker = db.DBox(x - half, die.top + pixel, x + half, die.top + tick + pixel)
    group_shapes[group].insert(marker)

# Write the legend under the die in five columns
legend_shapes = add_layer("#000000", "#ffffff", hollow=True)
column = (die.width() + 2 * tick) / 5
row = 20 * pixel
y = die.bottom - tick - 2 * pixel - row
pin_labels = [label for label, pattern, color in pin_groups]
for title, entries in (("cells", list(unit_shapes.items())), ("pins", list(zip(pin_labels, group_shapes)))):
    add_text(legend_shapes, title, die.left - tick, y + text_height / 2, text_height)
    for number, (label, shapes) in enumerate(entries):
        x = die.left - tick + column * (number % 4 + 1)
        if number % 4 == 0 and number:
            y -= row
        shapes.insert(db.DBox(x, y, x + text_height, y + text_height))
        add_text(legend_shapes, label, x + 1.6 * text_height, y + text_height / 2, text_height)
    y -= row * 1.3

# Add the SRAM key and a scale bar
add_text(legend_shapes, "SRAM (fakeram_256x64)", die.left - tick + column, y + text_height / 2, text_height)
sram_shapes.insert(db.DBox(die.left - tick + column - 1.6 * text_height, y, die.left - tick + column - 0.6 * text_height,
                           y + text_height))
scale = next(value for value in (1, 2, 5, 10, 20, 50, 100, 200, 500) if value >= die.width() / 8)
x = die.left - tick + column * 3
add_layer("#000000", "#000000").insert(db.DBox(x, y + 0.3 * text_height, x + scale, y + 0.6 * text_height))
add_text(legend_shapes, f"{scale} um", x + scale + 0.6 * text_height, y + text_height / 2, text_height)

# Draw the layers in order, earlier ones on top
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
view.set_config("cell-box-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for number, fill, frame, hollow, line_width in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 1 if hollow else 0
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

# Save the picture with a margin
bounds = top.dbbox().enlarged(6 * pixel, 6 * pixel)
height = int(width * bounds.height() / bounds.width())
view.save_image_with_options(output, width, height, 0, 2, 0, bounds, False)
print(f"picture: wrote {output} ({width} x {height} px, {len(cells)} cells, {len(pins)} pins)")
