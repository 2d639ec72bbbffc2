# gsu layout picture

import os
import sys

import klayout.db as db
import klayout.lay as lay

def main():
    platform = os.environ["PLATFORM_DIR"]
    lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    lefs += [f"{platform}/lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("L", "R", "SL")]
    lefs += os.environ["EXTRA_LEFS"].split()

    # Read the DEF with the cell and slice views
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.produce_cell_outlines = True
    options.lefdef_config.produce_placement_blockages = True
    view = lay.LayoutView()
    view.load_layout(os.environ["IMAGE_LAYOUT"], options, True)
    view.max_hier()
    view.zoom_fit()
    view.set_config("background-color", "#ffffff")

    # Save the picture
    target = os.environ["IMAGE_FILE"]
    width = int(os.environ["IMAGE_WIDTH"])
    view.save_image(target, width, width // 2)
    print(f"image: {target}")
    if not os.path.getsize(target):
        sys.exit("image: empty picture")

if __name__ == "__main__":
    main()
