#!/usr/bin/env python3
import argparse
import os

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description="Render a placed or routed DEF of the ASAP7 flow to a PNG picture with KLayout.")
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--height", type=int, default=900)
    parser.add_argument("--lef", action="append", default=[], help="macro abstract, such as the tile or an SRAM")
    args = parser.parse_args()

    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = [
        os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
        os.path.join(lef_dir, "asap7sc7p5t_28_R_1x_220121a.lef"),
        os.path.join(lef_dir, "asap7sc7p5t_28_L_1x_220121a.lef"),
        os.path.join(lef_dir, "asap7sc7p5t_28_SL_1x_220121a.lef"),
    ] + [os.path.abspath(path) for path in args.lef]
    # Cells are drawn from their LEF abstracts.
    options.lefdef_config.macro_resolution_mode = 1

    view = lay.LayoutView()
    view.load_layout(args.def_file, options, True)
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.png_file, args.width, args.height)


if __name__ == "__main__":
    main()
