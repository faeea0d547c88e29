"""Picture of the whole top from its GDS, partitions and macros drawn from their own layout."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("def_path", metavar="def")
parser.add_argument("out")
parser.add_argument("--width", type=int, default=1280)
args = parser.parse_args()

# placements and die from the DEF
with open(args.def_path) as stream:
    text = stream.read()
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die = [float(value) / units for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
places = {}
for name, master, x, y in re.findall(r"^\s+- (\S+) (lpm_level|RM_IHPSG13\S+) \+ (?:FIXED|PLACED) \( (\S+) (\S+) \)", text, re.M):
    places[name] = (master, float(x) / units, float(y) / units)
partitions = sorted(name for name, place in places.items() if place[0] == "lpm_level")
if len(partitions) != 4 or "u_root.u_sram.u_macro" not in places or "u_nexthop.u_sram.u_macro" not in places:
    sys.exit(f"{args.def_path}: expected four partitions and the root and next-hop macros, found {sorted(places)}")

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
sizes = {}
for master in {place[0] for place in places.values()}:
    cell = layout.cell(master)
    if cell is None:
        sys.exit(f"{args.gds} has no cell {master}")
    box = cell.dbbox()
    sizes[master] = (box.width(), box.height())

view = lay.LayoutView()
view.load_layout(args.gds, True)
properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
if not os.path.exists(properties):
    sys.exit(f"{properties} is missing")
view.load_layer_props(properties)
view.max_hier()

# the supply grid above Metal5 and the fill would hide the partitions' cells and wiring
hidden = re.compile(r"^(TopMetal|TopVia)|fill|nofill|^Metal\d\.(filler|nofill)", re.I)
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current().dup()
    if hidden.search(node.name or ""):
        node.visible = False
        view.set_layer_properties(iterator, node)
    iterator.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ruler-color", "#000000")
view.set_config("ruler-halo", "true")
view.set_config("default-font-size", "2")
margin = 0.05 * die[2]
view.zoom_box(db.DBox(die[0] - margin, die[1] - margin, die[2] + margin, die[3] + margin))


scale = args.width / (die[2] - die[0] + 2 * margin)
character = 11.0 / scale


def note(x, y, x2, y2, words, style):
    mark = lay.Annotation()
    mark.p1 = db.DPoint(x, y)
    mark.p2 = db.DPoint(x2, y2)
    mark.style = style
    mark.outline = lay.Annotation.OutlineDiag
    mark.fmt = words
    mark.fmt_x = ""
    mark.fmt_y = ""
    view.insert_annotation(mark)


def label(x, y, words):
    # annotation text starts at its point
    left = x - len(words) * character / 2
    note(left, y, left, y, words, lay.Annotation.StyleLine)


def arrow(start, end, words=""):
    note(*start, *end, words, lay.Annotation.StyleArrowEnd)


# partitions, band and top macros
centres = {}
for name, place in places.items():
    master, x, y = place
    width, height = sizes[master]
    centres[name] = (x + width / 2, y + height / 2)
for name in partitions:
    label(*centres[name], name)
band_low = min(places[name][2] for name in partitions) + sizes["lpm_level"][1]
band_high = max(places[name][2] for name in partitions)
band_middle = (band_low + band_high) / 2
label(die[2] / 2, band_middle, "band: walker, fence table, APB registers, BIST")
root = centres["u_root.u_sram.u_macro"]
nexthop = centres["u_nexthop.u_sram.u_macro"]
label(*root, "root table")
label(*nexthop, "next-hop table")

# lookup path, west edge to east edge
offset = 60.0
level = {name: centres[name] for name in partitions}
arrow((die[0] - margin * 0.9, band_middle), (die[0] + 5, band_middle), "lkp_")
arrow((root[0], root[1] + offset), (level["u_level2"][0] - 400, level["u_level2"][1] - offset))
arrow((level["u_level2"][0] + 400, level["u_level2"][1] - offset), (level["u_level3"][0] - 400, level["u_level3"][1] - offset))
arrow((level["u_level3"][0] + 400, level["u_level3"][1] - offset), (level["u_level4"][0] + 400, level["u_level4"][1] + offset))
arrow((level["u_level4"][0] - 400, level["u_level4"][1] + offset), (level["u_level5"][0] + 400, level["u_level5"][1] + offset))
arrow((level["u_level5"][0] - 400, level["u_level5"][1] + offset), (nexthop[0], nexthop[1] - offset))
arrow((die[2] - 5, band_middle), (die[2] + margin * 0.9, band_middle), "res_")

height = round(args.width * (die[3] - die[1] + 2 * margin) / (die[2] - die[0] + 2 * margin))
# text at twice its screen size, from an image rendered at twice the resolution
view.save_image_with_options(args.out, args.width, height, 0, 2, 0.5, db.DBox(), False)
print(f"{args.out}: {args.width} x {height} px, {len(partitions)} partitions, die {die[2]:.1f} x {die[3]:.1f} um")
