source flow/top/load.tcl
read_corners
read_db $build/cts.odb
tool_settings
set ::clock_tree_built 1
read_modes
set_estimates
set_layers
set_dont_use $kit_dont_use
set reports $build/reports/route
file mkdir $reports

# global route
# The top's rows are less than a tenth full, so far less capacity needs keeping back for pin access than the
# kit's 0.25, which is meant for full rows. At 0.25, 0.20 and 0.15 on M2 and M3 the spine still ran one track
# short in the gcell column at the bay's east edge, where all of the bay's traffic enters the spine beside the
# index register and its hold buffers. At 0.15 it passed until the hold buffers on the hclk lockup's path left
# in func mode. Then two gcells of the spine, at the bay's east edge and under tile 2, ran two tracks over
# the adjusted capacity of M2 with tracks free on M4 and M6, and at 0.10 one of them still did.
set_global_routing_layer_adjustment M2-M3 0.10
set_global_routing_layer_adjustment M4-M7 0.10
file delete $reports/congestion.rpt
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose -allow_congestion

# A gcell that is over on one layer while its other layers of that direction have room is left to the detailed
# router, and so is one whose layers are exactly full together. A gcell whose layers of one direction are over
# their capacity together stops the run.
set overflows 0
set full {}
if {[file exists $reports/congestion.rpt]} {
  set stream [open $reports/congestion.rpt]
  set text [read $stream]
  close $stream
  foreach {- capacity usage box} [regexp -all -inline {capacity:(\d+) usage:(\d+)[^\n]*\n\s*bbox = ([^\n]*)} $text] {
    incr overflows
    if {$usage > $capacity} {
      lappend full $box
    }
  }
  if {[regexp -all {violation type} $text] != $overflows} {
    error "unread entries in $reports/congestion.rpt"
  }
}
puts "global route: $overflows gcells over on a layer, [llength $full] over in their direction"
if {[llength $full]} {
  error "global route overflows at [join $full {; }], see $reports/congestion.rpt"
}

# judged on the global routes, with scan_en free as in the repair after the tree
free_scan_enable
estimate_parasitics -global_routing
foreach scene {SS FF shift_SS shift_FF} {
  report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/groute_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/groute_hold_$scene.rpt
}
report_scenes $reports/groute_summary.rpt

# detailed routing starts only near timing; a path this far out needs its own fix first
set groute_slack [sta::worst_slack -max]
if {$groute_slack < -20} {
  error "setup slack on the global routes is $groute_slack ps"
}

# detailed route, M7 at most, which the grid above leaves to the supply
detailed_route -top_routing_layer M7 -output_drc $reports/drc.rpt -verbose 1
check_placement -verbose

# the router's patches go with the database, which must be written before extraction drops them
save_stage route

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/route.spef
read_spef $build/route.spef
foreach scene {SS FF shift_SS shift_FF} {
  report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/hold_$scene.rpt
}
report_scenes $reports/summary.rpt
report_design_area >> $reports/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
