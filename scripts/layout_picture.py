import os
import pya

platform = "/opt/orfs/flow/platforms/ihp-sg13g2"
sram = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef"
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [platform + "/lef/sg13g2_tech.lef", platform + "/lef/sg13g2_stdcell.lef",
                    sram + "/RM_IHPSG13_1P_256x64_c2_bm_bist.lef", sram + "/RM_IHPSG13_2P_512x32_c2_bm_bist.lef"]
# a hardened block's abstract, for a picture of the top
config.lef_files += os.environ.get("PICTURE_LEFS", "").split()
config.produce_cell_outlines = True
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(defname, options, True)
view.load_layer_props(platform + "/sg13g2.lyp")
view.max_hier()
layout = view.active_cellview().layout()
iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current()
    index = props.layer_index()
    info = layout.get_info(index) if index >= 0 else None
    name = ((info.name if info else "") or "") + " " + props.name + " " + props.source
    if any(key in name for key in ("TopMetal", "Metal5", "Via", "VIA", "TopVia")):
        hidden = props.dup()
        hidden.visible = False
        view.set_layer_properties(iterator, hidden)
    iterator.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(pngname, int(os.environ.get("PICTURE_WIDTH", "640")), int(os.environ.get("PICTURE_HEIGHT", "654")))
