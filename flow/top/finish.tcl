source flow/top/load.tcl
open_stage eco
set reports $build/reports/final
file mkdir $reports

# filler in every gap of every row; the taps stay where the floorplan put them. Decap cells are left out,
# since added after routing they can break spacing to the wires.
filler_placement [concat {*}[lmap tag $kit_vt_tags {list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag}]]
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
detailed_route -check_only -output_drc $reports/drc.rpt

save_stage final

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/final.spef

# GDS from the DEF by KLayout, with the platform's layer map and the LEF paths in full, since the platform's
# technology file counts them from the DEF's folder. Every cell stays an instance. The standard cells take
# their layout from the kit, the tiles from the tile's own GDS, and the SRAM, for which the kit has none, stays
# an empty cell.
set merge {
import os
import re
import sys
import tempfile
import klayout.db as db

tech_file, def_file, gds_file, top, tile_gds, allow_empty = sys.argv[1:7]
lefs = [name for name in sys.argv[7:] if name.endswith(".lef")]
cell_layouts = [name for name in sys.argv[7:] if name.endswith(".gds")]

tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs
layout = db.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
        cell.clear()
for name in cell_layouts:
    layout.read(name)

# the tile's own cells, with what the layout already holds taken out, so that no shape comes in twice
tile = db.Layout()
tile.read(tile_gds)
(tile_top,) = tile.top_cells()
for cell in tile.each_cell():
    if cell.cell_index() != tile_top.cell_index() and layout.has_cell(cell.name) \
            and not layout.cell(cell.name).is_empty():
        cell.clear()
with tempfile.TemporaryDirectory() as folder:
    stub = os.path.join(folder, "tile.gds")
    tile.write(stub)
    layout.read(stub)

stream = db.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(layout.cell(top))
empty = sorted(cell.name for cell in stream.each_cell() if cell.is_empty())
missing = [name for name in empty if not re.fullmatch(allow_empty, name)]
if missing:
    sys.exit("cells without a layout: " + " ".join(missing))
stream.write(gds_file)
print(f"wrote {gds_file}: {sum(1 for _ in stream.each_cell())} cells, empty as allowed: {' '.join(empty) or 'none'}")
}
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set cell_layouts [lmap tag $kit_vt_tags {file join $kit_dir gds asap7sc7p5t_28_${tag}_220121a.gds}]
puts [exec $python - $kit_dir/KLayout/asap7.lyt [file normalize $build/final.def] [file normalize $build/final.gds] \
  gokarna_dm [file normalize $::env(TILE_GDS)] $memory_master {*}[lmap lef [concat $kit_tech_lef $kit_cell_lefs $macro_lefs] {file normalize $lef}] \
  {*}$cell_layouts << $merge 2>@1]
