# Mulgara ECO layout picture
# Draws the final layout in grey and, over it, the nets that the release 1.2 ECO stage routed, as its log names them:
# Metal2 red, Metal3 blue, vias black. The window is the box around those nets with a margin.

import os
import re

import pya

eco_def = os.environ["ECO_DEF"]
eco_log = os.environ["ECO_LOG"]
image = os.environ["ECO_IMAGE"]
subset_def = os.path.splitext(image)[0] + "_nets.def"

# Take the routed nets from the stage's log
with open(eco_log) as log:
    routed = [m.group(1) for m in re.finditer(r"^alarm eco: routed (\S+)\s+\d+ loads", log.read(), re.M)]
if not routed:
    raise SystemExit(f"eco image: no routed nets in {eco_log}")

# Write a DEF of those nets' wiring alone
# Their pin lists name cells that this DEF does not hold, so only the name and the routing of each net are kept.
with open(eco_def) as source:
    text = source.read()
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
header = text[:text.index("\nCOMPONENTS ")]
header = "\n".join(line for line in header.split("\n") if not line.startswith(("ROW ", "TRACKS ", "GCELLGRID ")))
wanted = set(routed)
blocks = []
for block in re.split(r"\n(?=\s*- )", text[start + 1:end])[1:]:
    name = block.split()[1]
    if name in wanted:
        routing = block[block.index("+ ROUTED"):] if "+ ROUTED" in block else ""
        blocks.append(f"    - {name}\n      {routing.strip()}")
found = {block.split()[1] for block in blocks}
missing = wanted - found
if missing:
    raise SystemExit(f"eco image: {len(missing)} routed nets not in {eco_def}: {sorted(missing)[:5]}")
with open(subset_def, "w") as subset:
    subset.write(header + f"\nNETS {len(blocks)} ;\n" + "\n".join(b if b.rstrip().endswith(";") else b + " ;"
                                                                for b in blocks) + "\nEND NETS\nEND DESIGN\n")

# Read both, cells from their LEF abstracts
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["ADDITIONAL_LEFS"].split()
options.lefdef_config.map_file = os.path.join(os.environ["PLATFORM_DIR"], "sg13g2.map")
options.lefdef_config.macro_resolution_mode = 1
view = pya.LayoutView()
view.load_layout(eco_def, options, True)
view.load_layout(subset_def, options, True)
view.set_config("text-visible", "false")
view.set_config("min-inst-label-size", "100000")
view.set_config("background-color", "#ffffff")
view.max_hier()

# Grey base, coloured change
colours = {"Metal2": 0xd00000, "Metal3": 0x0030e0}
view.clear_layers()
for index in (0, 1):
    layout = view.cellview(index).layout()
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        props = pya.LayerPropertiesNode()
        props.source = f"{info.layer}/{info.datatype}@{index + 1}"
        name = info.name or ""
        if index == 0:
            props.fill_color = props.frame_color = 0xd8d8d8
            props.dither_pattern = 1
        elif re.match(r"Via[12]\b", name):
            props.fill_color = props.frame_color = 0x000000
            props.dither_pattern = 0
        elif name.split(".")[0] in colours:
            props.fill_color = props.frame_color = colours[name.split(".")[0]]
            props.dither_pattern = 0
        else:
            continue
        view.insert_layer(view.end_layers(), props)

# Frame the change by its wires
layout = view.cellview(1).layout()
cell = view.cellview(1).cell
box = pya.DBox()
for layer_index in layout.layer_indexes():
    if (layout.get_info(layer_index).name or "").split(".")[0] in colours:
        box += cell.dbbox_per_layer(layer_index)
if box.empty():
    raise SystemExit("eco image: the routed nets have no Metal2 or Metal3 wires")
margin = 20.0
view.zoom_box(pya.DBox(box.left - margin, box.bottom - margin, box.right + margin, box.top + margin))
view.save_image(image, 1200, 1000)
print(f"eco image: wrote {image} with the {len(blocks)} routed nets of {eco_log}")
