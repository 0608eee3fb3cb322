# ----------------------------------------------------------------------------
# gds_merge.py: stream a routed DEF with its cells' layouts
# ----------------------------------------------------------------------------

# Run as: klayout -zz -r flow/gds_merge.py -rd def=DEF -rd out=GDS -rd lyt=LYT
#         -rd lefs="LEF ..." -rd gds="GDS ..." [-rd allow_empty=REGEX]

import re
import sys

import pya


def merge(def_file, out_file, lyt_file, lef_files, gds_files, allow_empty):
    # The platform's layer map comes from its technology file. LEF paths are
    # given in full, because the reader would take them from the DEF's folder
    # and drop the vias with only a warning.
    technology = pya.Technology()
    technology.load(lyt_file)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False
    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # Cells keep only their names, so that the layouts read next fill them.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for gds_file in gds_files:
        layout.read(gds_file)

    # Only the design's own tree is written.
    result = pya.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(top.name)
    result_top.copy_tree(top)

    # Macros that have no layout stay black boxes. Any other empty cell is a fault.
    allowed = re.compile(allow_empty)
    missing = []
    for cell in result.each_cell():
        if cell.cell_index() == result_top.cell_index() or cell.name.startswith("VIA"):
            continue
        if cell.bbox().empty() and not allowed.fullmatch(cell.name):
            missing.append(cell.name)
    if missing:
        print("gds_merge: no layout for " + " ".join(sorted(missing)[:20]))
        return 1

    result.write(out_file)
    print(f"gds_merge: {out_file}, top cell {top.name}, {result.cells()} cells")
    return 0


status = merge(def_file=globals()["def"],
               out_file=globals()["out"],
               lyt_file=globals()["lyt"],
               lef_files=globals()["lefs"].split(),
               gds_files=globals()["gds"].split(),
               allow_empty=globals().get("allow_empty", "fake.*"))
if status:
    sys.exit(status)
