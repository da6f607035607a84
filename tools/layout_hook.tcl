# no repair against crosstalk, which no limit of the project asks for
set_signoff_parts -noise_cures 0

# HOLD_REPAIR_MISSED_ONLY: hold repair pads no end that already meets its margin
if {[info exists ::env(HOLD_REPAIR_MISSED_ONLY)]} {
  set ::hold_repair_options -hold_missed_only
}
