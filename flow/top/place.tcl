source flow/top/load.tcl
open_stage global_place

# port buffers, then slew and load repair; scan_en is under case analysis and needs -case_ports for its tree
buffer_ports

# buffer_ports leaves an output whose driver is don't-touch; KEPT_OUTPUT_BUFFER buffers it as the others, with
# the driver released for the insertion alone
if {[info exists ::env(KEPT_OUTPUT_BUFFER)]} {
  set block [ord::get_db_block]
  foreach term [$block getBTerms] {
    if {[$term getIoType] ne "OUTPUT" || [set net [$term getNet]] eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[$driver getInst] isDoNotTouch]} {
      [$driver getInst] setDoNotTouch 0
      insert_buffer -buffer_cell $::env(KEPT_OUTPUT_BUFFER) -net [get_nets [$net getName]] -buffer_name kept_output
      [$driver getInst] setDoNotTouch 1
    }
  }
}
repair_design -case_ports

detailed_placement
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

save_stage place
