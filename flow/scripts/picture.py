import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram7_64x28.lef")] + extra.split()
lefdef.macro_resolution_mode = 1
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (100/0)"

view = pya.LayoutView()
view.load_layout(design, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
colours = {"OUTLINE": "#7f7f7f", "M4": "#d62728", "M5": "#1f77b4", "M6": "#2ca02c", "M7": "#9467bd",
           "M8": "#8c564b", "M9": "#e377c2"}
layout = view.active_cellview().layout()
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    info = layout.get_info(node.layer_index()) if node.layer_index() >= 0 else None
    name = info.name if info else ""
    base = name.split(".")[0].split()[0] if name else ""
    node.visible = base in colours
    if base in colours:
        node.fill_color = int(colours[base][1:], 16)
        node.frame_color = node.fill_color
        node.dither_pattern = 1 if base == "OUTLINE" else 5
    view.set_layer_properties(iterator, node)
    iterator.next()
view.zoom_fit()
view.save_image(picture, int(width), int(height))
