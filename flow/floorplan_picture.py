# Floorplan picture by unit
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as lay
import odb

database = os.environ.get("ODB", "")
picture = os.environ.get("PICTURE", "runs/floorplan.png")
width_px = int(os.environ.get("PICTURE_WIDTH", "1400"))

units = [
    ("u_kv_ingress", "#4e79a7"),
    ("u_key_unpack", "#f28e2b"),
    ("u_value_unpack", "#e15759"),
    ("u_query_store", "#17becf"),
    ("u_score_array", "#59a14f"),
    ("u_softmax", "#edc948"),
    ("u_weighted_sum", "#b07aa1"),
    ("u_output_stage", "#ff9da7"),
    ("u_engine_control", "#9c755f"),
    ("u_config_ring", "#d81b60"),
]
support_colour = "#7f7f7f"
filler_colour = "#dedede"
spare_colour = "#000000"
macro_colour = "#f7f7f7"
ink = "#000000"

# Short macro names
macro_names = [
    (r"g_slice\\\[(\d+)\\\]\.u_sram/u_macro$", "IB{}"),
    (r"^u_query_store/u_sram/u_macro$", "QS"),
    (r"g_value\\\[0\\\]\.u_sram/u_macro$", "VA"),
    (r"g_value\\\[1\\\]\.u_sram/u_macro$", "VB"),
    (r"^u_weighted_sum/u_accumulator/u_macro$", "AC"),
]
repair = re.compile(r"^(hold|place|load_slew|wire|rebuffer|split|max_cap|max_length|input|output)\d+$")
clock = re.compile(r"^(clkbuf|clkbal|clkload|delaybuf)")

if not database or not os.path.exists(database):
    sys.exit("floorplan_picture: no database (set ODB)")
print(f"floorplan_picture: reading {database}", flush=True)
db = odb.dbDatabase.create()
if odb.read_db(db, database) is None or db.getChip() is None:
    sys.exit(f"floorplan_picture: {database} is not a database with a design")
block = db.getChip().getBlock()
um = 1.0 / block.getDefUnits()


def short_name(name):
    for pattern, label in macro_names:
        match = re.search(pattern, name)
        if match:
            return label.format(*match.groups())
    return name


def is_clock_cell(inst):
    if any(clock.match(part) for part in inst.getName().split("/")):
        return True
    master = inst.getMaster().getName()
    if not master.startswith(("BUF", "INV")):
        return False
    return any(iterm.getNet() is not None and iterm.isOutputSignal() and iterm.getNet().getSigType() == "CLOCK"
               for iterm in inst.getITerms())


# Sort the cells into groups
groups = {name: kdb.Region() for name, _ in units}
groups["support"] = kdb.Region()
groups["filler"] = kdb.Region()
groups["spare"] = kdb.Region()
unit_names = {name for name, _ in units}
macros = []
counts = {name: 0 for name in groups}
for inst in block.getInsts():
    box = inst.getBBox()
    rect = kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax())
    master_type = inst.getMaster().getType()
    name = inst.getName()
    if master_type == "BLOCK":
        macros.append((short_name(name), name, rect))
        continue
    if master_type in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP") or name.startswith(("FILLER", "TAP", "PHY_EDGE")):
        group = "filler"
    elif name.startswith("spare_"):
        group = "spare"
    else:
        prefix = name.split("/")[0]
        leaf = name.split("/")[-1]
        if prefix not in unit_names or "/" not in name or repair.match(leaf) or is_clock_cell(inst):
            group = "support"
        else:
            group = prefix
    groups[group].insert(rect)
    counts[group] += 1
for name, count in counts.items():
    print(f"floorplan_picture: {name:18s} {count:7d} cells")
print(f"floorplan_picture: {len(macros)} macros " + " ".join(label for label, _, _ in macros))
if sum(counts[name] for name in unit_names) == 0:
    sys.exit(f"floorplan_picture: no cell of any unit in {database}")

# Geometry of the picture
# Sizes follow the die width, so that the picture reads the same at any outline.
die = block.getDieArea()
die_box = kdb.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax())
die_width = die_box.width()
text_height = die_width / 70.0
pitch = 1.8 * text_height
margin = 2 * text_height
texts = []


def place_text(string, x, y, centre=False):
    label = kdb.Text(string, kdb.Trans(int(x), int(y)))
    label.size = int(text_height)
    label.halign = kdb.Text.HAlignCenter if centre else kdb.Text.HAlignLeft
    label.valign = kdb.Text.VAlignCenter
    texts.append(label)


# Legend below the die
# Four units a row, then the grey groups and the macro names on rows of their own.
swatches = {name: kdb.Region() for name in groups}
top_y = die_box.bottom - margin


def legend_entry(name, caption, column, row, columns):
    x = die_box.left + column * die_width / columns
    y = top_y - (row + 0.5) * pitch
    swatches[name].insert(kdb.Box(int(x), int(y - text_height / 2), int(x + text_height), int(y + text_height / 2)))
    place_text(caption, x + 1.6 * text_height, y)


for index, (name, _) in enumerate(units):
    legend_entry(name, name, index % 4, index // 4, 4)
rows = (len(units) + 3) // 4
legend_entry("support", "clock tree and repair buffers", 0, rows, 2)
legend_entry("filler", "fill and taps", 1, rows, 2)
legend_entry("spare", "spare cell clusters", 0, rows + 1, 2)
macro_key = "IB0 to IB3 ingress buffer, QS query, VA and VB value, AC accumulator SRAM"
place_text(macro_key, die_box.left, top_y - (rows + 2.5) * pitch)
bottom = top_y - (rows + 3.4) * pitch

# Macros with their names
macro_outline = kdb.Region()
macro_fill = kdb.Region()
for short, name, rect in macros:
    macro_fill.insert(rect)
    macro_outline.insert(kdb.Region(rect) - kdb.Region(rect.enlarged(-int(0.5 / um))))
    place_text(short, rect.center().x, rect.center().y, centre=True)
die_outline = kdb.Region(die_box.enlarged(int(0.4 / um))) - kdb.Region(die_box)

# Layers in drawing order, the last on top
# Font 2 is the scalable sans-serif font, drawn at the texts' own size.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", ink)
index = view.create_layout(True)
view.active_cellview_index = index
cellview = view.cellview(index)
canvas = cellview.layout()
canvas.dbu = um
cell = canvas.create_cell("floorplan")
cellview.cell = cell
layers = [("filler", filler_colour, groups["filler"] + swatches["filler"])]
layers.append(("support", support_colour, groups["support"] + swatches["support"]))
layers += [(name, colour, groups[name] + swatches[name]) for name, colour in units]
layers.append(("spare", spare_colour, groups["spare"] + swatches["spare"]))
layers += [("macro", macro_colour, macro_fill), ("outline", ink, macro_outline + die_outline)]
for number, (name, colour, region) in enumerate(layers):
    layer = canvas.layer(number + 1, 0, name)
    cell.shapes(layer).insert(region)
    node = lay.LayerPropertiesNode()
    node.source = f"{number + 1}/0@{index + 1}"
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)
text_layer = canvas.layer(len(layers) + 1, 0, "text")
for label in texts:
    cell.shapes(text_layer).insert(label)
# Draw the text layer itself in the background colour, which hides the
# origin mark of every text while the text colour still applies.
node = lay.LayerPropertiesNode()
node.source = f"{len(layers) + 1}/0@{index + 1}"
node.fill_color = 0xffffff
node.frame_color = 0xffffff
node.width = 1
view.insert_layer(view.end_layers(), node)

# Save at README width
area = kdb.DBox(die_box.left * um - margin * um, bottom * um,
                die_box.right * um + margin * um, die_box.top * um + margin * um)
height_px = int(round(width_px * area.height() / area.width()))
view.max_hier()
os.makedirs(os.path.dirname(os.path.abspath(picture)), exist_ok=True)
view.save_image_with_options(picture, width_px, height_px, 0, 2, 0, area, False)
print(f"floorplan_picture: wrote {picture}, {width_px} x {height_px} px")
