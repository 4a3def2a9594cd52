# Layout pictures from a DEF

import os

import pya

PLATFORM = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")
SRAM = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram")


def load_view(def_file, macros, more_lefs=()):
    # read the DEF with the kit's LEFs, the memories' and any others, and the kit's layer map
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [f"{PLATFORM}/lef/sg13g2_tech.lef", f"{PLATFORM}/lef/sg13g2_stdcell.lef"] + [
        f"{SRAM}/lef/{name}.lef" for name in macros.split()
    ] + list(more_lefs)
    config.map_file = f"{PLATFORM}/sg13g2.map"
    config.macro_resolution_mode = 1
    options.lefdef_config = config

    view = pya.LayoutView()
    view.load_layout(def_file, options, True)
    view.load_layer_props(f"{PLATFORM}/sg13g2.lyp")
    view.max_hier()
    view.zoom_fit()
    return view


def save_picture(def_file, image, macros, more_lefs=()):
    view = load_view(def_file, macros, more_lefs)
    view.save_image(image, 1600, 1600)
    print(f"wrote {image}")
