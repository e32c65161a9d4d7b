"""Streams a level's final DEF to GDS, with the cells' and blocks' layouts."""
import os
import sys

import klayout.db as db


def main():
    design, def_file, gds_file = sys.argv[1:4]
    flow_home = os.environ["FLOW_HOME"]
    platform = os.path.join(flow_home, "platforms", "asap7")
    lefs = os.environ["GDS_LEFS"].split()
    layouts = os.environ["GDS_LAYOUTS"].split()
    empty_allowed = os.environ.get("GDS_EMPTY_ALLOWED", "").split()

    # LAYER MAP AND VIEWS
    # The kit's technology file gives the layer map. Its LEF paths count
    # from the DEF's folder, so every LEF is given here by its full path.
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in lefs]
    config.read_lef_with_def = False
    config.macro_layout_files = [os.path.abspath(path) for path in layouts]
    config.macro_resolution_mode = 0
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    if top is None or top.name != design:
        sys.exit(f"gds: top cell of {def_file} is not {design}")

    # EMPTY CELLS
    # A master with no layout stays an empty cell. Only the named memories
    # may, since the kit ships no layout for them.
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() or cell.bbox().empty():
            if not any(cell.name.startswith(prefix) for prefix in empty_allowed):
                empty.append(cell.name)
    if empty:
        sys.exit(f"gds: {len(empty)} masters without layout: {' '.join(sorted(empty)[:10])}")

    layout.write(gds_file)
    print(f"gds: {gds_file}, {sum(1 for _ in top.each_inst())} instances, "
          f"{layout.cells()} cells")


if __name__ == "__main__":
    main()
