"""Andijan-LSU GDS stream"""

import os
import sys

import klayout.db as db


def main():
    kit = os.environ["PLATFORM_DIR"]
    definition = os.environ["FINAL_DEF"]
    output = os.environ["FINAL_GDS"]
    top_name = os.environ.get("DESIGN_NAME", "andijan_lsu")

    # Read the DEF with the kit's layer map, naming every LEF by its full path. The .lyt's own paths count from the
    # DEF's folder, and a LEF that is not found costs the vias with only a warning.
    technology = db.Technology()
    technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lef_names = ["asap7_tech_1x_201209.lef"]
    lef_names += [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    lef_names += ["fakeram_256x64.lef", "fakeram7_128x64.lef"]
    options.lefdef_config.lef_files = [os.path.join(kit, "lef", name) for name in lef_names]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    print(f"stream: reading {definition}")
    layout.read(definition, options)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"stream: no cell {top_name} in {definition}")

    # Empty the LEF abstracts, keeping the vias, and read the cells' own layout in their place
    vias = 0
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
            vias += 1
            continue
        cell.clear()
    print(f"stream: {vias} via cells from the DEF")
    if vias == 0:
        sys.exit("stream: the DEF gave no via cells, so the LEFs were not read")
    for vt in ("L", "R", "SL"):
        layout.read(os.path.join(kit, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

    # Copy the design's tree alone, so that unused library cells stay out
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top_name).copy_tree(top)

    # Refuse an empty cell other than the RAMs, which have no layout in the kit
    errors = 0
    for cell in result.each_cell():
        if cell.is_empty() and not cell.name.startswith("fakeram"):
            print(f"stream: cell {cell.name} has no layout")
            errors += 1
        if cell.name != top_name and cell.parent_cells() == 0:
            print(f"stream: orphan cell {cell.name}")
            errors += 1
    if errors:
        sys.exit(f"stream: {errors} errors")

    result.write(output)
    print(f"stream: wrote {output} with {result.cells()} cells")


if __name__ == "__main__":
    main()
