source flow/common/kit.tcl
source flow/top/memory.tcl

set netlists $::env(NETLIST_DIR)
set report $::env(POWER_REPORT)

# typical corner unless POWER_CORNER names another, the tiles linked by their own routed netlist as in flat
# timing
set power_corner [expr {[info exists ::env(POWER_CORNER)] ? $::env(POWER_CORNER) : "TT"}]
foreach lib [concat [kit_libs $power_corner] $memory_lib] {
  read_liberty $lib
}
read_verilog $netlists/dm_tile.v
read_verilog $netlists/gokarna_dm.v
link_design -hier gokarna_dm

# extraction of the top, then of each tile at its instance
read_spef $::env(TOP_SPEF)
set tiles [lsort [lmap cell [get_cells -filter "ref_name == dm_tile" *] {get_full_name $cell}]]
set expected [expr {[info exists ::env(TILES)] ? $::env(TILES) : 8}]
if {[llength $tiles] != $expected} {
  puts "FAIL power: [llength $tiles] dm_tile instances, $expected expected"
  exit 1
}
foreach tile $tiles {
  read_spef -path $tile $::env(TILE_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# every pin must get its own activity from the run, since a default would stand in for it unseen
if {[catch {read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF)} message]} {
  puts "FAIL power: cannot read $::env(SAIF) under $::env(SAIF_SCOPE): $message"
  exit 1
}
with_output_to_variable text { report_activity_annotation }
if {![regexp -line {^\s*unannotated\s+(\d+)\s*$} $text -> unannotated]} {
  puts "FAIL power: cannot read the annotation count in\n$text"
  exit 1
}
if {![regexp -line {^\s*saif\s+(\d+)\s*$} $text -> annotated] || $annotated == 0} {
  puts "FAIL power: no pin took its activity from $::env(SAIF) under $::env(SAIF_SCOPE)"
  exit 1
}
if {$unannotated > 0} {
  report_activity_annotation -report_unannotated > $report.unannotated
  puts "FAIL power: $unannotated pins have no activity from $::env(SAIF), see $report.unannotated"
  exit 1
}

set channel [open $report w]
puts $channel "run $::env(POWER_RUN), mode $::env(DM_MODE), $power_corner, activity $::env(SAIF) on $annotated pins"
close $channel
report_power -digits 3 >> $report
puts "PASS power: run $::env(POWER_RUN) in $report"
