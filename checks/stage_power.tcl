source flow/common/kit.tcl

# a stage of the tile at TT, with wires estimated from the placement and the activity of a gate-level run
foreach lib [kit_libs TT] {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/$::env(STAGE).odb
source $kit_rc_file
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {$::env(STAGE) ne "place"} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

if {[catch {read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF)} message]} {
  puts "FAIL stage_power: cannot read $::env(SAIF) under $::env(SAIF_SCOPE): $message"
  exit 1
}
with_output_to_variable text { report_activity_annotation }
if {![regexp -line {^\s*saif\s+(\d+)\s*$} $text -> annotated] || $annotated == 0} {
  puts "FAIL stage_power: no pin took its activity from $::env(SAIF)"
  exit 1
}
regexp -line {^\s*unannotated\s+(\d+)\s*$} $text -> unannotated

set channel [open $::env(POWER_REPORT) w]
puts $channel "stage $::env(STAGE), TT, placement wires, activity $::env(SAIF) on $annotated pins, $unannotated without"
close $channel
report_power -digits 3 >> $::env(POWER_REPORT)
puts "PASS stage_power: $::env(STAGE) in $::env(POWER_REPORT)"
