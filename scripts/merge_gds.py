#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

MEMORIES = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]


def kit_files():
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
    cells = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
    memories = os.path.join(kit, "libs.ref", "sg13g2_sram")
    lefs = [os.path.join(cells, "lef", "sg13g2_tech.lef"), os.path.join(cells, "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(memories, "lef", f"{name}.lef") for name in MEMORIES]
    layouts = [os.path.join(cells, "gds", "sg13g2_stdcell.gds")]
    layouts += [os.path.join(memories, "gds", f"{name}.gds") for name in MEMORIES]
    layer_map = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
    return lefs, layouts, layer_map


def main():
    parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS with the kit's cell and SRAM layouts.")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", default="gnss_engine")
    arguments = parser.parse_args()

    if "PDK_ROOT" not in os.environ:
        print("cannot run: PDK_ROOT is not set")
        return 2
    lefs, layouts, layer_map = kit_files()
    missing = [path for path in lefs + layouts + [layer_map, arguments.def_file] if not os.path.isfile(path)]
    if missing:
        print(f"cannot run: missing {', '.join(missing)}")
        return 2

    # READ
    # Cells take their layout from the kit's GDS, never their LEF abstract. LEF paths are absolute, so the vias
    # do not depend on the folder that the DEF lies in.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = layer_map
    config.read_lef_with_def = False
    config.lef_files = lefs
    config.macro_layout_files = layouts
    config.macro_resolution_mode = 2
    config.produce_cell_outlines = False
    layout = db.Layout()
    layout.read(arguments.def_file, options)

    # CHECKS
    # A cell that no kit layout gave stays empty, and an empty leaf is a wrong GDS, not a small one.
    top = layout.cell(arguments.top)
    if top is None:
        print(f"no top cell {arguments.top} in {arguments.def_file}")
        return 1
    empty = []
    for index in top.each_child_cell():
        child = layout.cell(index)
        if child.bbox().empty():
            empty.append(child.name)
    if empty:
        print(f"{len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")
        return 1
    for other in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
        other.prune_cell()

    layout.write(arguments.gds_file)
    print(f"wrote {arguments.gds_file}: {layout.cells()} cells, top {arguments.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
