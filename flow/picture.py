import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.produce_placement_blockages = True
config.produce_regions = False
config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# LAYER COLOURS
colours = {
    "OUTLINE": 0x8080ff,
    "PLACEMENT_BLK": 0xff4040,
    "Metal4.OBS": 0x30a030,
    "Metal4": 0x80c080,
    "Metal5": 0xd0a040,
    "TopMetal2": 0xc02060,
}
layout = view.active_cellview().layout()
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name in colours:
        properties = pya.LayerPropertiesNode()
        properties.source = "%d/%d@1" % (info.layer, info.datatype)
        properties.fill_color = colours[info.name]
        properties.frame_color = colours[info.name]
        properties.dither_pattern = 5 if info.name == "TopMetal2" else 1
        view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(png_file, 1600, 1600)
