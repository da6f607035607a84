source flow/common/session.tcl

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
  read_lef $lef
}
read_corner $corner
read_verilog $::env(NETLIST)
link_design $design
read_sdc $sdc_file
set_estimates
set_dont_use $kit_dont_use

# outline in rows of 0.27 um and sites of 0.054 um. The tile is 2:1, wide along the spine, and
# runs/tile-synth.rst derives its size.
set margin 1.08
set core_width [expr {2028 * 0.054}]
set core_height [expr {204 * 0.27}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# tracks of the kit
source $kit_dir/openRoad/make_tracks.tcl
set_layers

# well taps, also at the row ends
tapcell -distance 25 -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell

# power grid
# M1 and M2 follow the rails, M5 stripes carry them up to the M6 straps, which are the supply pins that the
# top joins from M7. M5 stands at half the kit's pitch, because the rails between 5.4 um stripes dropped
# 0.73% under the clock gates, against the tile's 0.5% (runs/tile-place-2.rst).
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# pins on the south edge, which faces the spine: inputs west of the middle, outputs east of it, and the clock
# at the middle for the tree. A build that must keep a released footprint (the 1200 MHz grade) gives
# TILE_PINS_LEF, and each signal pin then takes its layer, place and size from that abstract.
proc place_pins_from_lef {path} {
  set stream [open $path]
  set lines [split [read $stream] "\n"]
  close $stream
  set pin ""
  set layer ""
  set placed {}
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN { set pin [lindex $words 1] }
      USE { if {[lindex $words 1] in {POWER GROUND}} { set pin "" } }
      LAYER { set layer [lindex $words 1] }
      RECT {
        if {$pin ne ""} {
          lassign [lrange $words 1 4] x1 y1 x2 y2
          place_pin -pin_name $pin -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
            -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
          lappend placed $pin
          set pin ""
        }
      }
      END { if {[lindex $words 1] eq $pin} { set pin "" } }
    }
  }
  set signals {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      lappend signals [$term getName]
    }
  }
  if {[lsort $placed] ne [lsort $signals]} {
    error "pins of $path: [llength $placed] placed, the tile has [llength $signals] signal pins"
  }
  puts "floorplan: [llength $placed] pins placed as $path has them"
}

if {[info exists ::env(TILE_PINS_LEF)]} {
  place_pins_from_lef $::env(TILE_PINS_LEF)
} else {
  set middle [expr {$die_width / 2}]
  set inputs {}
  set outputs {}
  foreach term [[ord::get_db_block] getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND} || $name eq "clk"} {
      continue
    }
    if {[$term getIoType] eq "OUTPUT"} {
      lappend outputs $name
    } else {
      lappend inputs $name
    }
  }
  set_io_pin_constraint -pin_names $inputs -region bottom:2-[expr {$middle - 1}]
  set_io_pin_constraint -pin_names $outputs -region bottom:[expr {$middle + 1}]-[expr {$die_width - 2}]
  set_io_pin_constraint -pin_names clk -region bottom:[expr {$middle - 0.5}]-[expr {$middle + 0.5}]
  place_pins -hor_layers M4 -ver_layers M5
}

save_stage floorplan
