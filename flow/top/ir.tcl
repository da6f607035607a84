source flow/top/load.tcl
read_views
read_def $build/pdn.def

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# sheet resistance in ohm per square (the platform's ohm per um times the minimum width) and ohm per cut
# the kit has no figure for M8 and M9, so they are taken as M7
foreach {layer ohms} {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
} {
  [$tech findLayer $layer] setResistance $ohms
}

set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# planned load: 1.6 W/mm2 over the die, 1.5 mW in each SRAM
# the tiles draw their area's share at their M6 pins, and the rest of the die's share goes to the top's rows,
# which are filled with decap cells as stand-ins for the top's own logic; its cells are not placed yet, so
# they leave this session
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    odb::dbInst_destroy $inst
  }
}
filler_placement {DECAPx10_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set density 1.6e-6
set die [$block getDieArea]
set spare [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
set cells {}
set cell_area 0.0
set total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq "dm_tile"} {
    set power [expr {$density * $area}]
    set spare [expr {$spare - $area}]
  } elseif {[$master getName] eq $memory_master} {
    set power 1.5e-3
    set spare [expr {$spare - $area}]
  } else {
    lappend cells $inst $area
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  set total [expr {$total + $power}]
}
set row_density [expr {$density * $spare / $cell_area}]
foreach {inst area} $cells {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$row_density * $area}]
}
set total [expr {$total + $density * $spare}]
puts [format "ir: %.1f mW in all, %.1f mW in the top's rows (%.0f um2, %.2f W/mm2)" \
  [expr {1e3 * $total}] [expr {1e3 * $density * $spare}] $cell_area [expr {1e6 * $row_density}]]

# feed points from the bump list, each a square of the strap's width; the net is fed only there, so the grid's
# own pins, which are whole M9 straps, are taken off in this session
set sources [open $build/power_sources.toml]
set text [read $sources]
close $sources
foreach net {VDD VSS} {
  regexp "sources.$net = \\\[(.*?)\\\]\n" $text -> points
  set strap_boxes {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend strap_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach port [[$block findNet $net] getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
  set port [odb::dbBTerm_create [$block findNet $net] ${net}_bumps]
  $port setSigType [[$block findNet $net] getSigType]
  $port setIoType INOUT
  set pin [odb::dbBPin_create $port]
  set count 0
  foreach {point x y} [regexp -all -inline {\["M9", ([-\d.]+), ([-\d.]+)\]} $points] {
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    foreach strap $strap_boxes {
      lassign $strap left bottom right top
      if {$x < $left || $x > $right || $y < $bottom || $y > $top} continue
      set half [expr {($right - $left) / 2}]
      odb::dbBox_create $pin [$tech findLayer M9] $left [expr {max($bottom, $y - $half)}] $right [expr {min($top, $y + $half)}]
      incr count
      break
    }
  }
  $pin setPlacementStatus FIRM
  puts "ir: $net fed at $count points"
}

# the top's share of the drop limit is 1.5% of the supply, judged at the instances
file mkdir $build/ir
set limit 1.5
set over {}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $build/ir/$net.voltage.csv \
    -error_file $build/ir/$net.error.rpt
  set nominal [expr {$net eq "VDD" ? $supply : 0.0}]
  set stream [open $build/ir/$net.voltage.csv]
  gets $stream
  set worst 0.0
  set where none
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] inst - - x y volts
    set drop [expr {100 * abs($volts - $nominal) / $supply}]
    if {$drop > $worst} {
      set worst $drop
      set where "$inst ($x, $y)"
    }
  }
  close $stream
  puts [format "ir: %s worst drop %.2f%% at %s, limit %.1f%%" $net $worst $where $limit]
  if {$worst > $limit} {
    lappend over $net
  }
}
if {[llength $over]} {
  error "ir: the drop on [join $over { and }] is over $limit%"
}
