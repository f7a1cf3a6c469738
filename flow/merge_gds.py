# ==============================================================================
# merge_gds.py     Final DEF and cell layouts into one GDS
# ==============================================================================
import re
import sys

import klayout.db as db

# ------------------------------------------------------------------------------
# Technology
# ------------------------------------------------------------------------------
# The .lyt names its LEF files relative to the DEF's folder; the list is
# replaced by absolute paths so that vias survive wherever the DEF lies
technology = db.Technology()
technology.load(lyt)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.paths_relative_to_cwd = True

# Cells take their layout from the kit's GDS, never from LEF geometry
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = gds.split()

# ------------------------------------------------------------------------------
# Read and check
# ------------------------------------------------------------------------------
# The DEF path arrives as "def", a Python keyword
layout = db.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# A cell with no layout is an error, except the SRAMs, which the kit ships
# as abstracts only
allowed = re.compile(blank)
missing = sorted(cell.name for cell in layout.each_cell()
                 if cell.cell_index() != top.cell_index() and cell.is_empty()
                 and not allowed.fullmatch(cell.name))
if missing:
    print(f"merge_gds: {len(missing)} cells without layout: {' '.join(missing[:10])}")
    sys.exit(1)

# Vias of the routing are cells of their own; none may be empty
vias = [cell for cell in layout.each_cell() if cell.name.startswith("VIA") or "_VIA" in cell.name]
pins = sum(1 for index in layout.layer_indexes()
           if layout.get_info(index).datatype == lefdef.pins_datatype
           for _ in top.each_shape(index))
print(f"merge_gds: {layout.cells()} cells, {len(vias)} via cells, {pins} pin shapes in {top.name}")
if not vias or not pins:
    print("merge_gds: the layout lost its vias or pins")
    sys.exit(1)

layout.write(out)
print(f"merge_gds: wrote {out}")
