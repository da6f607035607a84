source flow/top/load.tcl
read_views
read_timing
read_verilog $::env(NETLIST)
link_design gokarna_dm

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc snap_up {value grid} {
  expr {(($value + $grid - 1) / $grid) * $grid}
}

proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

# macros by master, tiles in candidate order
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "dm_tile"} {
    dict set tiles [regsub {.*_} [$inst getName] {}] $inst
  } elseif {$master eq $memory_master} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {[dict size $tiles] < 6 || [llength $srams] != 2} {
  error "expected 6 to 8 dm_tile and two $memory_master instances, found [dict size $tiles] and [llength $srams]"
}

set tile_master [[lindex [dict values $tiles] 0] getMaster]
set tile_w [$tile_master getWidth]
set tile_h [$tile_master getHeight]
set sram_master [[lindex $srams 0] getMaster]
set sram_w [$sram_master getWidth]
set sram_h [$sram_master getHeight]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $kit_site]
  if {$site ne "NULL"} break
}
set row_h [$site getHeight]
set site_w [$site getWidth]

# macro origins sit on the site grid and on the M5 tracks, so that every tile pin is on a track
set m5_pitch [[$tech findLayer M5] getPitch]
set grid_x [expr {$site_w * $m5_pitch / [gcd $site_w $m5_pitch]}]

# keep-outs around every macro: 1 um at the sides for pin access and the SRAM's hold buffers, two rows above and below
set halo_x $dbu
set halo_y [expr {2 * $row_h}]

# bay: SRAM at the west edge, then a feeder strip of at least 10 um before tile 0
set feeder_w [expr {10 * $dbu}]
set bay_w [snap_up [expr {$sram_w + $halo_x + $feeder_w}] $grid_x]

# columns: channels of 10 um, rounded up so that each column starts on the grid
set channel_limit [expr {12 * $dbu}]
set column_pitch [snap_up [expr {$tile_w + 10 * $dbu}] $grid_x]
set channel [expr {$column_pitch - $tile_w}]

# spine: the largest whole number of rows that keeps the gap between the tile rows within 12 um
set spine_y [snap_up $tile_h $row_h]
set spine_rows [expr {($channel_limit - ($spine_y - $tile_h)) / $row_h}]
set upper_y [expr {$spine_y + $spine_rows * $row_h}]
set spine [expr {$upper_y - $tile_h}]
if {$channel > $channel_limit || $spine > $channel_limit} {
  error "channel [microns $channel] um or spine [microns $spine] um over 12 um"
}

# columns and rows of the placement table, which must place every tile
set places [tile_placement]
if {[lsort -integer [dict keys $places]] ne [lsort -integer [dict keys $tiles]]} {
  error "placement table places tiles [lsort -integer [dict keys $places]], the netlist has [lsort -integer [dict keys $tiles]]"
}
set columns [expr {1 + [tcl::mathfunc::max {*}[lmap place [dict values $places] {lindex $place 1}]]}]
set die_w [expr {$bay_w + $columns * $tile_w + ($columns - 1) * $channel}]
set die_h [expr {$upper_y + $tile_h}]
puts "floorplan: die [microns $die_w] x [microns $die_h] um, tile [microns $tile_w] x [microns $tile_h] um,\
  bay [microns $bay_w] um, channel [microns $channel] um, spine [microns $spine] um"

initialize_floorplan -site $kit_site \
  -die_area [list 0 0 [microns $die_w] [microns $die_h]] \
  -core_area [list 0 0 [microns $die_w] [microns $die_h]]
source $kit_dir/openRoad/make_tracks.tcl
set_layers

# tiles: upper row R0 with pins on its south edge, lower row MX so that its pins face the spine too
dict for {number inst} $tiles {
  lassign [dict get $places $number] row column
  set x [expr {$bay_w + $column * $column_pitch}]
  if {$row eq "upper"} {
    place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $upper_y]] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list [microns $x] 0] -orientation MX
  }
}

# SRAMs: upright against the west edge, 1 um either side of the spine, mirrored so that the pins face the feeder
# strip; their y stays on the M4 pitch, which puts every SRAM pin on a track
set m4_pitch [[$tech findLayer M4] getPitch]
lassign $srams upper_sram lower_sram
place_macro -macro_name [$upper_sram getName] -orientation MY \
  -location [list 0 [microns [snap_up [expr {$upper_y + $dbu}] $m4_pitch]]]
place_macro -macro_name [$lower_sram getName] -orientation MY \
  -location [list 0 [microns [expr {($spine_y - $dbu - $sram_h) / $m4_pitch * $m4_pitch}]]]

foreach inst [concat [dict values $tiles] $srams] {
  $inst setPlacementStatus FIRM
}

# KEEP_INSTS: cells that no repair, resizing or fill may change, and the nets that join only them
if {[info exists ::env(KEEP_INSTS)]} {
  set kept [lmap inst [$block getInsts] {
    if {![string match $::env(KEEP_INSTS) [$inst getName]]} continue
    set inst
  }]
  if {![llength $kept]} {
    error "no instance matches KEEP_INSTS $::env(KEEP_INSTS)"
  }
  set nets {}
  foreach inst $kept {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$term getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
      if {[llength [lmap other [$net getITerms] {
        if {[[$other getInst] getName] in [lmap k $kept {$k getName}]} continue
        set other
      }]] == 0} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach object [concat $kept [dict values $nets]] {
    $object setDoNotTouch 1
  }
  puts "floorplan: [llength $kept] instances and [dict size $nets] nets kept as they are"
}

proc keep_out {inst halo_x halo_y} {
  set box [$inst getBBox]
  create_blockage -inst [$inst getName] -region [list \
    [microns [expr {max(0, [$box xMin] - $halo_x)}]] [microns [expr {max(0, [$box yMin] - $halo_y)}]] \
    [microns [expr {min($::die_w, [$box xMax] + $halo_x)}]] [microns [expr {min($::die_h, [$box yMax] + $halo_y)}]]]
}

# rows: cut under the macros, then kept only in the spine and the bay, clear of the tile and die edges
cut_rows -halo_width_x [microns $halo_x] -halo_width_y [microns $halo_y]
foreach row [$block getRows] {
  set box [$row getBBox]
  set in_spine [expr {[$box yMin] >= $spine_y + $halo_y && [$box yMax] <= $upper_y - $halo_y}]
  set in_bay [expr {[$box xMax] <= $bay_w && [$box yMin] >= $halo_y && [$box yMax] <= $die_h - $halo_y}]
  if {!$in_spine && !$in_bay} {
    odb::dbRow_destroy $row
  }
}

foreach inst [concat [dict values $tiles] $srams] {
  keep_out $inst $halo_x $halo_y
}

tapcell -distance 25 -halo_width_x [microns $halo_x] -halo_width_y [microns $halo_y] \
  -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell

# pins
proc spread {names layer side low high} {
  set count [llength $names]
  set step [expr {($high - $low) / double($count)}]
  set index 0
  foreach name $names {
    set at [expr {$low + ($index + 0.5) * $step}]
    switch $side {
      west { set location [list 0 $at] }
      east { set location [list [microns $::die_w] $at] }
      north { set location [list $at [microns $::die_h]] }
    }
    set width [microns [[$::tech findLayer $layer] getWidth]]
    if {$side eq "north"} {
      set size [list $width [expr {10 * $width}]]
    } else {
      set size [list [expr {10 * $width}] $width]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc ports {args} {
  lsort -dictionary [lmap port [get_ports $args] { get_name $port }]
}

set spine_low [microns [expr {$spine_y + $halo_y}]]
set spine_high [microns [expr {$upper_y - $halo_y}]]
set index_pins [concat [ports in_index*] [ports in_valid]]
set half [expr {[llength $index_pins] / 2}]
spread [concat [lrange $index_pins 0 $half-1] [ports clk rst_n] [lrange $index_pins $half end]] \
  M4 west $spine_low $spine_high
spread [ports out_*] M4 east $spine_low $spine_high

# the AHB port sits above the bay, over the fabric logic
set ahb [ports hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hrdata* hresp]
spread $ahb M5 north 0.5 [microns [expr {$bay_w - $halo_x}]]

# the scan pins go on M7 between the supply straps, so pdn.tcl places them once the grid is drawn

save_stage floorplan
