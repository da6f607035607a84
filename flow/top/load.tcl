source flow/common/kit.tcl
source flow/top/memory.tcl

set build $::env(BUILD_DIR)
set macro_lefs [list $memory_lef $::env(TILE_VIEWS)/dm_tile.lef]
set macro_libs [list $memory_lib $::env(TILE_VIEWS)/dm_tile_SS.lib]

proc read_views {} {
  global kit_tech_lef kit_cell_lefs macro_lefs
  read_lef $kit_tech_lef
  foreach lef [concat $kit_cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

# slow corner; the SRAM has its typical view only
proc read_timing {} {
  global macro_libs
  foreach lib [concat [kit_libs SS] $macro_libs] {
    read_liberty $lib
  }
}

# signals and clocks stay on M7 and below, since M8 and M9 carry only the supply
proc set_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# tile places from the placement table (tile, row, column): TILE_PLACEMENT, else the eight-tile table
proc tile_placement {} {
  set path [expr {[info exists ::env(TILE_PLACEMENT)] ? $::env(TILE_PLACEMENT) : "flow/top/tiles.tsv"}]
  set stream [open $path]
  set places {}
  foreach line [split [read $stream] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line "\t"] tile row column
    if {$row ni {upper lower} || ![string is integer -strict $column]} {
      error "tile_placement: $path: bad line '$line'"
    }
    dict set places $tile [list $row $column]
  }
  close $stream
  return $places
}

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
  write_def $build/$stage.def
}

# wire estimates: the kit's layer values, the clock on M5, and M8 and M9, for which the kit has none (the
# extraction rules' resistance and the capacitance of M7)
proc set_estimates {} {
  global kit_rc_file
  source $kit_rc_file
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
}

# the layout tool's own settings, which its make include names; they are kept in the database
proc tool_settings {} {
  set ::hold_repair_options {}
  if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
  }
}

proc open_stage {stage} {
  global build kit_dont_use
  read_timing
  read_db $build/$stage.odb
  tool_settings
  read_sdc $::env(SDC_FILE)
  set_estimates
  set_layers
  set_dont_use $kit_dont_use
}

# both corners of sign-off, each with the tile's view of that corner; the SRAM has its typical view in both
proc read_corners {} {
  global memory_lib
  define_corners SS FF
  foreach corner {SS FF} {
    foreach lib [concat [kit_libs $corner] $memory_lib $::env(TILE_VIEWS)/dm_tile_$corner.lib] {
      read_liberty -corner $corner $lib
    }
  }
}

# The corners' own scenes time func mode, and two more time shift mode. The SDC takes its mode from DM_MODE.
proc read_modes {} {
  global memory_lib
  if {"shift_SS" ni [lmap scene [get_scenes *] {$scene name}]} {
    set_mode func
    set_mode shift
    foreach corner {SS FF} {
      define_scene shift_$corner -mode shift -liberty [concat [kit_libs $corner] $memory_lib \
        $::env(TILE_VIEWS)/dm_tile_$corner.lib]
    }
  }
  foreach mode {func shift} {
    set ::DM_MODE $mode
    read_sdc -mode $mode $::env(SDC_FILE)
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set ::DM_MODE $::env(DM_MODE)
  set_mode func
}

# scan_en is left free in both modes while timing is repaired, so that the shift paths from QN to SI are timed
# with their hold, and the clock gates pass their clocks in shift mode too
proc free_scan_enable {} {
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
  }
  set_mode func
}

# worst setup and hold of each scene
proc report_scenes {file} {
  set stream [open $file w]
  foreach scene {SS FF shift_SS shift_FF} {
    puts $stream [format "%-9s setup %8.1f  tns %9.1f  hold %8.1f" $scene [sta::worst_slack -max -scene $scene] \
      [sta::total_negative_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
  }
  close $stream
}
