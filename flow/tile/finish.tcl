source flow/common/session.tcl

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
read_sdc $sdc_file
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/final.spef

# GDS from the DEF by KLayout, with the platform's layer map. The LEF paths of the platform's technology
# file count from the DEF's folder, so they are given in full here, or the signal vias would be lost. Each
# cell stays an instance and takes its layout from the kit's GDS.
set merge {
import sys
import klayout.db as db

tech_file, def_file, gds_file, top = sys.argv[1:5]
lefs = [name for name in sys.argv[5:] if name.endswith(".lef")]
cell_layouts = [name for name in sys.argv[5:] if name.endswith(".gds")]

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

stream = db.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(layout.cell(top))
empty = sorted(cell.name for cell in stream.each_cell() if cell.is_empty())
if empty:
    sys.exit("cells without a layout: " + " ".join(empty))
stream.write(gds_file)
print(f"wrote {gds_file}: {sum(1 for _ in stream.each_cell())} cells")
}
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set cell_layouts [lmap tag $kit_vt_tags {file join $kit_dir gds asap7sc7p5t_28_${tag}_220121a.gds}]
puts [exec $python - $kit_dir/KLayout/asap7.lyt $build/final.def $build/final.gds $design \
  $kit_tech_lef {*}$kit_cell_lefs {*}$cell_layouts << $merge 2>@1]
