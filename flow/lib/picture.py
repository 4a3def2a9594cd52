# Layout picture from a DEF

import os

import pya

platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")
sram = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram")

# read the DEF with the kit's LEFs and layer map
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef"] + [
    f"{sram}/lef/{name}.lef" for name in macros.split()
]
config.map_file = f"{platform}/sg13g2.map"
config.macro_resolution_mode = 1
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.load_layer_props(f"{platform}/sg13g2.lyp")
view.max_hier()
view.zoom_fit()
view.save_image(image, 1600, 1600)
print(f"wrote {image}")
