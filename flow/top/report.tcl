source flow/top/load.tcl
set stage $::env(STAGE)

if {[file exists $build/$stage.spef]} {
  # a routed stage on its own extraction, with propagated clocks and the port budgets from the tree's mean
  # arrival, in the session's one mode and corner as at sign-off
  set corner $::env(CORNER)
  foreach lib [concat [kit_libs $corner] $memory_lib $::env(TILE_VIEWS)/dm_tile_$corner.lib] {
    read_liberty $lib
  }
  read_db $build/$stage.odb
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_spef $build/$stage.spef
  set reports $build/reports/$stage/$::env(DM_MODE)_$corner
} else {
  open_stage $stage
  estimate_parasitics -placement
  set reports $build/reports/$stage
}
file mkdir $reports

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout input_pins} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout input_pins} -digits 1 > $reports/hold.rpt
report_checks -path_delay max -format end -group_path_count 200 -digits 1 > $reports/setup_ends.rpt
report_wns -digits 1 > $reports/summary.rpt
report_tns -digits 1 >> $reports/summary.rpt
report_worst_slack -max -digits 1 >> $reports/summary.rpt
report_worst_slack -min -digits 1 >> $reports/summary.rpt
report_design_area >> $reports/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_cell_usage -verbose > $reports/cells.rpt
if {[file exists $build/$stage.spef]} {
  report_wns -min -digits 1 >> $reports/summary.rpt
  report_tns -min -digits 1 >> $reports/summary.rpt
  report_clock_skew -digits 1 > $reports/clock.rpt
  report_clock_skew -include_internal_latency -digits 1 >> $reports/clock.rpt
  report_clock_latency -digits 1 >> $reports/clock.rpt
  report_clock_latency -include_internal_latency -digits 1 >> $reports/clock.rpt
}
