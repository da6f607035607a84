source flow/top/load.tcl
read_corners
read_db $build/route.odb
tool_settings
set ::clock_tree_built 1
read_modes
set_estimates
set_layers
set_dont_use $kit_dont_use
read_spef $build/route.spef
set reports $build/reports/eco
file mkdir $reports

# scan_en free, as in the repair after the tree, so that the shift paths keep their hold
free_scan_enable
report_scenes $reports/before.rpt

# each cell as the router left it
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repairs on the extracted wires; the hold margin covers the gap between this extraction and sign-off's
global_route -start_incremental
repair_timing -setup -setup_margin 5

# PORT_HOLD_MARGIN (ps) more on the index inputs' hold while it is repaired. Their budget counts from the top's
# own registers here, while the flat check counts it from the mean of every register of the block, which the
# tiles' clock trees set, and reads these paths about 20 ps worse.
if {[info exists ::env(PORT_HOLD_MARGIN)]} {
  set_mode func
  set_input_delay {*}$::at_clk -min [expr {-$::env(PORT_HOLD_MARGIN)}] [get_ports {in_valid in_index[*]}]
}
repair_timing -hold -hold_margin 8 {*}$::hold_repair_options
if {[info exists ::env(PORT_HOLD_MARGIN)]} {
  set_input_delay {*}$::at_clk -min 0 [get_ports {in_valid in_index[*]}]
}

# The hold repair sizes its buffers for delay alone, and one on a memory's write-mask net can break the slew
# limit. REPAIR_SLEW_AFTER_HOLD repairs slew and load once more, then hold at the same margin.
if {[info exists ::env(REPAIR_SLEW_AFTER_HOLD)]} {
  repair_design
  repair_timing -hold -hold_margin 8 {*}$::hold_repair_options
}

# only new and resized cells move, so that the rest of the routing stands
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# wires of every net on a cell that is new, resized or moved are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -top_routing_layer M7 -output_drc $reports/drc.rpt -verbose 1

save_stage eco

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/eco.spef
read_spef $build/eco.spef
foreach scene {SS FF shift_SS shift_FF} {
  report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/hold_$scene.rpt
}
report_scenes $reports/summary.rpt
report_design_area >> $reports/summary.rpt
