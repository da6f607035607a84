source flow/top/load.tcl

# the final layout on its own extraction, one corner a session, each with the tile's view of that corner
set corner $::env(CORNER)
set ::clock_tree_built 1
foreach lib [concat [kit_libs $corner] $memory_lib $::env(TILE_VIEWS)/dm_tile_$corner.lib] {
  read_liberty $lib
}
read_db $build/final.odb
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $build/final.spef
file mkdir $build/views

write_timing_model -library_name gokarna_dm_$corner $build/views/gokarna_dm_$corner.lib

# the abstract blocks every layer up to M7 over the die, and the M9 straps are the supply pins
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/gokarna_dm.lef
}
