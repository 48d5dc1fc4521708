# ==============================================================================
# handoff_gds.py : SRAM abstracts from the kit's LEF into the GDS
# ==============================================================================

import argparse
import os
import sys

import klayout.db as db


def lef_options(platform):
    # The kit's LEF/DEF layer map puts the outline on 235/0, pins on datatype
    # 251 and labels on datatype 2. The SRAM LEFs name a FOREIGN cell that has
    # no layout, so the macros are taken from their LEF geometry.
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.macro_resolution_mode = 1
    config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    config.paths_relative_to_cwd = True
    return options


def lef_abstract(platform, name):
    path = os.path.join(platform, "lef", name + ".lef")
    if not os.path.exists(path):
        return None
    layout = db.Layout()
    layout.read(path, lef_options(platform))
    cell = layout.cell(name)
    if cell is None or cell.bbox().empty():
        sys.exit(f"{path} gives no abstract of {name}")
    return layout, cell


def lef_pins(platform, name):
    pins = set()
    with open(os.path.join(platform, "lef", name + ".lef")) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 2 and words[0] == "PIN":
                pins.add(words[1])
    return pins


def empty_leaves(layout, top):
    return sorted(layout.cell(index).name for index in top.called_cells()
                  if layout.cell(index).is_leaf() and layout.cell(index).bbox().empty())


# ------------------------------------------------------------------------------
# Write
# ------------------------------------------------------------------------------
def write(args):
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()

    filled = []
    for name in empty_leaves(layout, top):
        abstract = lef_abstract(args.platform, name)
        if abstract is None:
            continue
        source_layout, source = abstract
        target = layout.cell(name)
        for index in source_layout.layer_indexes():
            info = source_layout.get_info(index)
            target.shapes(layout.layer(info)).insert(source.shapes(index))
        filled.append(name)
    if not filled:
        sys.exit(f"no empty macro cell of {args.gds} has a LEF in the kit")
    layout.write(args.out)
    print(f"wrote {args.out} with top cell {top.name}, SRAM abstracts: {' '.join(filled)}")


# ------------------------------------------------------------------------------
# Read-back
# ------------------------------------------------------------------------------
def check(args):
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    failed = 0

    def verdict(passed, text):
        nonlocal failed
        print(("PASS " if passed else "FAIL ") + text)
        failed += 0 if passed else 1

    verdict(tops == [args.top], f"GDS has the one top cell {args.top} ({', '.join(tops)})")
    if tops != [args.top]:
        return 1
    top = layout.cell(args.top)
    empty = empty_leaves(layout, top)
    verdict(not empty, "every cell of the GDS has shapes" + (f": {', '.join(empty)}" if empty else ""))

    outline = layout.layer(235, 0)
    label_layers = [index for index in layout.layer_indexes() if layout.get_info(index).datatype == 2]
    for name in args.macros:
        cell = layout.cell(name)
        if cell is None:
            verdict(False, f"SRAM {name} is in the GDS")
            continue
        _, source = lef_abstract(args.platform, name)
        instances = sum(1 for _ in top.each_inst() if _.cell.name == name)
        labels = {shape.text.string for index in label_layers for shape in cell.shapes(index).each()
                  if shape.is_text()}
        absent = sorted(lef_pins(args.platform, name) - labels)
        same_outline = cell.bbox_per_layer(outline) == source.bbox()
        verdict(same_outline and not absent and instances > 0,
                f"SRAM {name} ({instances} placed) has the kit's outline {source.bbox().width() * layout.dbu:.3f} "
                f"x {source.bbox().height() * layout.dbu:.3f} um and {len(labels)} pin labels"
                + (f", missing {', '.join(absent[:8])}" if absent else ""))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out")
    parser.add_argument("--check", action="store_true", help="read the GDS back instead of writing")
    parser.add_argument("--top", default="txpe")
    parser.add_argument("--macros", nargs="*", default=["fakeram_256x64", "fakeregfile_128x64", "fakeram_256x128"])
    args = parser.parse_args()
    args.platform = os.path.abspath(args.platform)
    if args.check:
        sys.exit(check(args))
    if not args.out:
        parser.error("--out is needed to write")
    write(args)


if __name__ == "__main__":
    main()
