source flow/top/load.tcl
read_db $build/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails and the mesh
# each strap layer has VDD and VSS evenly interleaved, so the spacing is half the pitch less the width
# the supply pins are the M9 straps, where the bumps land
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.2 -snap_to_grid
# M8 starts 1.8 um up, so that its last strap ends inside the die. From 1.2 up, pdngen pressed a last VSS strap
# against the north edge, 0.164 um from its VDD neighbour, which breaks the spacing rule.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.8 -snap_to_grid
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.2 -snap_to_grid
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}

# without a wider cut pitch the M8-M9 via arrays break the spacing rules
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles: the M7 straps land on their M6 supply pins, at a cut pitch that meets the V6 spacing rule
define_pdn_grid -macro -name tiles -cells dm_tile -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMs: the M7 straps drop onto their M4 supply pins
define_pdn_grid -macro -name srams -cells $memory_master -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid srams -layers {M4 M7} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# scan pins on the north edge over each column, in the middle of gaps between the M7 straps so that their
# wires drop straight down to the spine; a column carries the two chains of each of its tiles, upper tile first
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_top [expr {double([[$block getDieArea] yMax]) / $dbu}]
set straps {}
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set straps [lsort -integer -index 0 -unique $straps]
set gaps {}
foreach west [lrange $straps 0 end-1] east [lrange $straps 1 end] {
  lappend gaps [expr {([lindex $west 1] + [lindex $east 0]) / 2.0 / $dbu}]
}

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dm_tile"} {
    dict set tiles [regsub {.*_} [$inst getName] {}] $inst
  }
}
set columns {}
dict for {tile place} [tile_placement] {
  lassign $place row column
  dict lappend columns $column [list [expr {$row eq "upper" ? 0 : 1}] $tile]
}
set placed 0
foreach column [lsort -integer [dict keys $columns]] {
  set column_tiles [lmap entry [lsort -integer -index 0 [dict get $columns $column]] {lindex $entry 1}]
  set box [[dict get $tiles [lindex $column_tiles 0]] getBBox]
  set west [expr {double([$box xMin]) / $dbu}]
  set east [expr {double([$box xMax]) / $dbu}]
  set names [expr {$column == 0 ? "scan_en" : ""}]
  foreach tile $column_tiles {
    foreach chain [list [expr {2 * $tile}] [expr {2 * $tile + 1}]] {
      foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
        if {[$block findBTerm $name] ne "NULL"} {
          lappend names $name
        }
      }
    }
  }
  set free {}
  foreach x $gaps {
    if {$x > $west + 1 && $x < $east - 1} {
      lappend free $x
    }
  }
  set step [expr {double([llength $free]) / [llength $names]}]
  set index 0
  foreach name $names {
    set x [lindex $free [expr {int(($index + 0.5) * $step)}]]
    place_pin -pin_name $name -layer M7 -location [list $x $die_top] -pin_size {0.032 0.32} -force_to_die_boundary
    incr index
  }
  incr placed [llength $names]
}
set scan_pins [llength [lsearch -all -inline [lmap port [$block getBTerms] {$port getName}] scan_*]]
if {$placed != $scan_pins} {
  error "placed $placed of $scan_pins scan pins"
}

save_stage pdn
