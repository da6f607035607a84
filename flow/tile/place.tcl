source flow/common/session.tcl

open_stage global_place

# a tighter slew for the repairs alone (REPAIR_MAX_SLEW, ps), where a slow edge into many loads costs their
# short-circuit power; sign-off keeps the libraries' limits
if {[info exists ::env(REPAIR_MAX_SLEW)]} {
  set_max_transition $::env(REPAIR_MAX_SLEW) [current_design]
}

# port buffers, then slew and load repair; scan_en is under case analysis and needs -case_ports for its tree
buffer_ports
repair_design -case_ports

detailed_placement
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

save_stage place
