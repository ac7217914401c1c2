import os
import sys

import klayout.db as kdb


def main():
    def_file, gds_out = sys.argv[1], sys.argv[2]
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    sram_masters = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]

    # LAYER MAP AND VIEWS
    # Every LEF is named with its full path, because the technology's own list counts from the DEF's
    # folder and a missing via LEF only warns.
    technology = kdb.Technology()
    technology.load(os.path.join(platform, "sg13g2.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.map_file = os.path.join(platform, "sg13g2.map")
    lefdef.read_lef_with_def = False
    lefdef.lef_files = [
        os.path.join(platform, "lef", "sg13g2_tech.lef"),
        os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    ] + [os.path.join(kit, "sg13g2_sram", "lef", master + ".lef") for master in sram_masters]

    layout = kdb.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    if top.name != "srch":
        sys.exit(f"top cell of {def_file} is {top.name}, not srch")

    # CELL LAYOUTS
    libraries = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
    libraries += [os.path.join(kit, "sg13g2_sram", "gds", master + ".gds") for master in sram_masters]
    drawn = {}
    for path in libraries:
        library = kdb.Layout()
        library.read(path)
        for cell in library.each_cell():
            drawn.setdefault(cell.name, (library, cell.cell_index()))
        drawn.setdefault(path, (library, None))

    # The DEF gives each master its LEF view (outline, pins and obstructions). That view is replaced by
    # the kit's layout, which must exist for every master that is placed.
    placed = {layout.cell(instance.cell_index).name for instance in top.each_inst()}
    missing = []
    for name in sorted(placed):
        if name.startswith("VIA_"):
            continue
        if name not in drawn:
            missing.append(name)
            continue
        library, index = drawn[name]
        target = layout.cell(layout.cell_by_name(name))
        target.clear()
        target.copy_tree(library.cell(index))
    if missing:
        sys.exit(f"no layout for {len(missing)} masters: {' '.join(missing)}")

    # The SRAM layouts hold a few empty cells of their own, so only the masters are held to this.
    empty = [name for name in placed if layout.cell(layout.cell_by_name(name)).is_empty()]
    if empty:
        sys.exit(f"masters without shapes in the merged layout: {' '.join(sorted(empty)[:20])}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["srch"]:
        sys.exit(f"top cells {tops}, expected srch alone")

    layout.write(gds_out)
    print(f"{gds_out}: {len(placed)} masters merged, {layout.cells()} cells")


main()
