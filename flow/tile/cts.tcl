source flow/common/session.tcl

# slow and fast corners together, so that one repair serves setup at SS and hold at FF
define_corners SS FF
foreach scene {SS FF} {
  foreach lib [kit_libs $scene] {
    read_liberty -corner $scene $lib
  }
}
read_db $build/place.odb
read_sdc $sdc_file
set_estimates
set_layers
set_dont_use $kit_dont_use
estimate_parasitics -placement

# clock tree
# BUFx12 at every level, wires priced on M5 (set_estimates). The skew bound keeps the tree builder from
# spending skew on timing, and keeps the registers on port paths near the mean arrival. CTS_ROOT_BUFFER and
# CTS_BUFFERS name other cells.
set root_buffer [expr {[info exists ::env(CTS_ROOT_BUFFER)] ? $::env(CTS_ROOT_BUFFER) : "BUFx12_ASAP7_75t_L"}]
set tree_buffers [expr {[info exists ::env(CTS_BUFFERS)] ? $::env(CTS_BUFFERS) : $root_buffer}]
clock_tree_synthesis -root_buf $root_buffer -buf_list $tree_buffers -max_skew 25

# Leaf drivers sized down in place (CTS_LEAF_MASTER): each drives about 18 flops, which a BUFx4 reaches at
# a slew of about 30 ps, and the tree keeps its shape and balance.
if {[info exists ::env(CTS_LEAF_MASTER)]} {
  set leaf_master [[ord::get_db] findMaster $::env(CTS_LEAF_MASTER)]
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
      $inst swapMaster $leaf_master
      incr resized
    }
  }
  puts "cts: $resized leaf drivers resized to $::env(CTS_LEAF_MASTER)"
}

# clock gates in another flavour at the same size (CTS_GATE_VT, a cell suffix such as R), since each one
# switches at every edge of the clock
if {[info exists ::env(CTS_GATE_VT)]} {
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(ICG\w+_ASAP7_75t_)[A-Z]+$} $name -> stem]} continue
    set master [[ord::get_db] findMaster $stem$::env(CTS_GATE_VT)]
    if {$master ne "NULL" && [$master getName] ne $name} {
      $inst swapMaster $master
      incr swapped
    }
  }
  puts "cts: $swapped clock gates swapped to $::env(CTS_GATE_VT)"
}
set_propagated_clock [all_clocks]

# port budgets from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# scan_en is freed for the repair, so that the shift paths from QN to SI are timed and get their hold
# buffers. Sign-off holds it at 0 and 1 in its two modes, and hold does not depend on the period.
unset_case_analysis [get_ports scan_en]
if {[info exists ::env(REPAIR_MAX_SLEW)]} {
  set_max_transition $::env(REPAIR_MAX_SLEW) [current_design]
}
estimate_parasitics -placement

# slew and load of the tree and of scan_en, then setup and hold at both corners
repair_clock_nets
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 6

# power recovery: slack beyond the margins goes to slower flavours and smaller cells, then setup and hold
# are repaired again at the same margins
if {[info exists ::env(RECOVER_POWER)]} {
  repair_timing -recover_power $::env(RECOVER_POWER) -setup_margin 10
  repair_timing -setup -setup_margin 10
  repair_timing -hold -hold_margin 6
}

detailed_placement
check_placement -verbose

# skew and insertion delay
set reports $build/reports/cts
file mkdir $reports
estimate_parasitics -placement
report_cts -out_file $reports/cts.rpt
foreach scene {SS FF} {
  report_clock_skew -scenes $scene -digits 1 > $reports/skew_$scene.rpt
  report_clock_skew -hold -scenes $scene -digits 1 >> $reports/skew_$scene.rpt
  report_clock_latency -scenes $scene -digits 1 > $reports/latency_$scene.rpt
  report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/hold_$scene.rpt
}
report_worst_slack -max -digits 1 > $reports/summary.rpt
report_worst_slack -min -digits 1 >> $reports/summary.rpt
report_tns -digits 1 >> $reports/summary.rpt
report_design_area >> $reports/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

save_stage cts
