source flow/common/kit.tcl
source flow/top/memory.tcl

set mode $::env(DM_MODE)
set corner $::env(CORNER)
set flat $::env(FLAT_DIR)

# the kit's cells and the SRAM by their timing views, the tiles by their own routed netlist, with the hierarchy
# kept so that each tile's extraction lands in its own instance; filler and tap cells link as empty boxes
foreach lib [concat [kit_libs $corner] $memory_lib] {
  read_liberty $lib
}
read_verilog $flat/dm_tile.v
read_verilog $flat/gokarna_dm.v
link_design -hier gokarna_dm

# the top's extraction, then each tile's at its own instance
read_spef $::env(TOP_SPEF)
set tiles [lsort [lmap cell [get_cells -filter "ref_name == dm_tile" *] {get_full_name $cell}]]
set expected [expr {[info exists ::env(TILES)] ? $::env(TILES) : 8}]
if {[llength $tiles] != $expected} {
  error "flat_timing: [llength $tiles] dm_tile instances, $expected expected"
}
foreach tile $tiles {
  read_spef -path $tile $::env(TILE_SPEF)
}

# port budgets from the mean arrival of the propagated clocks, as at sign-off
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The timer passes no edge through a clock gate whose SE is held at 1, so shift mode leaves scan_en free: the
# shift paths are then timed with the functional ones, at the shift clocks.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

set reports [file join $flat ${mode}_$corner]
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/hold.rpt
report_tns -digits 1 > $reports/summary.rpt
report_tns -min -digits 1 >> $reports/summary.rpt
check_setup -verbose -unconstrained_endpoints > $reports/check_setup.rpt

# insertion delay and skew over every register of both levels, which the sign-off of one level cannot see
report_clock_skew -setup -digits 1 > $reports/clock_skew.rpt
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  foreach pin [all_registers -clock $name -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && abs($arrival) < 1e20} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals]} {
    set early [tcl::mathfunc::min {*}$arrivals]
    set late [tcl::mathfunc::max {*}$arrivals]
    puts [format "FIGURE flat_clock_%s_%s_%s_insertion_ps %.1f %.1f (%d registers)" $name $mode $corner $early $late \
            [llength $arrivals]]
    puts [format "FIGURE flat_clock_%s_%s_%s_spread_ps %.1f" $name $mode $corner [expr {$late - $early}]]
  }
}

set failed {}
foreach {name kind} {setup max hold min} {
  set slack [sta::worst_slack -$kind]
  if {abs($slack) > 1e20} {
    lappend failed "no $name path is timed"
    continue
  }
  puts [format "FIGURE flat_%s_slack_%s_%s_ns %.4f" $name $mode $corner [expr {$slack / 1000.0}]]
  if {$slack < 0} {
    lappend failed [format "%s slack %.1f ps" $name $slack]
  }
}
if {[llength $failed]} {
  puts "FAIL flat timing $mode $corner: [join $failed {, }] (see $reports)"
  exit 1
}
puts "PASS flat timing $mode $corner: setup and hold met over the top and its [llength $tiles] tiles"
