import os
import pya

# colour of each unit, macros last so that they stay on top
colours = {
    "band": 0xe8e8f8, "other": 0xb0b0b0, "clock": 0x202020,
    "u_upd_arb": 0x8c564b, "u_sta_bank": 0xd62728, "u_scan_eng": 0xff7f0e,
    "u_sorter_dl": 0x2ca02c, "u_sorter_ul": 0x98df8a, "u_cand_list": 0x17becf,
    "u_score_mem": 0x9467bd, "u_packer": 0x1f77b4, "u_budget": 0xbcbd22,
    "u_desc_out": 0xe377c2, "u_ahb_slave": 0x7f7f7f, "u_host_cdc": 0x555555,
    "u_cfg_regs": 0xc49c94, "macro": 0x404040,
    "spare": 0xffd700, "spare_used": 0xff0000, "changed_wire": 0x000080,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
for index, name in enumerate(colours):
    layers[name] = layout.layer(index + 1, 0, name)

outline = None
present = set()
for line in open(os.environ["PICTURE_BOXES"]):
    group, *numbers = line.split()
    present.add(group)
    box = pya.DBox(*[float(number) for number in numbers])
    if group == "die":
        outline = box
        continue
    if group == "core":
        continue
    top.shapes(layers.get(group, layers["other"])).insert(box)

# legend beside the die
text_layer = layout.layer(100, 0, "legend")
y = outline.top
for name in colours:
    if name in ("band", "other") or name not in present:
        continue
    top.shapes(layers[name]).insert(pya.DBox(outline.right + 5, y - 6, outline.right + 11, y - 1))
    top.shapes(text_layer).insert(pya.DText(name.replace("u_", "").replace("_", " "), outline.right + 13, y - 5))
    y -= 9
top.shapes(text_layer).insert(pya.DBox(outline))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "5")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
view.show_layout(layout, False)
view.max_hier()
for name, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(colours).index(name) + 1}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if name != "band" else 2
    view.insert_layer(view.end_layers(), properties)
legend = pya.LayerPropertiesNode()
legend.source = "100/0"
legend.frame_color = 0x000000
legend.fill_color = 0x000000
legend.dither_pattern = 1
view.insert_layer(view.end_layers(), legend)
view.zoom_box(pya.DBox(outline.left - 4, outline.bottom - 4, outline.right + 60, outline.top + 4))
view.save_image(os.environ["PICTURE_PNG"], int(os.environ.get("PICTURE_WIDTH", "900")), int(os.environ.get("PICTURE_HEIGHT", "600")))
