# ==============================================================================
# stream.py : routed DEF and cell layouts merged into one GDS
# ==============================================================================

import argparse
import glob
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--black-box", default="", help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    platform = os.path.abspath(args.platform)

    # The platform's technology gives the layer map of LEF and DEF. Its LEF
    # paths are relative to the DEF, so they are given here in full.
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + \
        sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) + \
        [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram_256x64", "fakeregfile_128x64", "fakeram_256x128")]
    config.paths_relative_to_cwd = True

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    used = {layout.cell(index).name for index in top.called_cells()}

    # Cell layouts replace the abstracts that the LEF gave
    cells = db.Layout()
    for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
        cells.read(path)
    drawn = set()
    for name in sorted(used):
        source = cells.cell(name)
        if source is None:
            continue
        target = layout.cell(name)
        target.clear()
        target.copy_tree(source)
        drawn.add(name)

    # The kit has no SRAM layout, so the SRAMs stay empty cells here. Only the
    # hand-off GDS draws their outline and pins from the LEF.
    black_box = re.compile(args.black_box) if args.black_box else None
    missing = sorted(name for name in used - drawn if not name.startswith("VIA") and layout.cell(name).is_leaf()
                     and not (black_box and black_box.fullmatch(name)))
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {' '.join(missing[:10])}")
    boxes = sorted(name for name in used - drawn if black_box and black_box.fullmatch(name))
    print(f"{len(drawn)} cells drawn, {len(boxes)} black boxes: {' '.join(boxes)}")

    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.delete_cell_rec(index)
    layout.write(args.out)
    print(f"wrote {args.out} with top cell {top.name}")


if __name__ == "__main__":
    main()
