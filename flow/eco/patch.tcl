source flow/top/load.tcl
source flow/common/scan.tcl
read_corners
read_db $::env(ECO_START)
tool_settings
set ::clock_tree_built 1
read_modes
set_estimates
set_layers
set_dont_use $kit_dont_use
set reports $build/reports/eco
file mkdir $reports
set block [ord::get_db_block]
set db [ord::get_db]

# the gates, registers and replaced drivers of the functional patch
source $::env(ECO_PATCH)

# each cell as the start left it
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# the filler goes, and is put back later where no new cell stands
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
global_route -start_incremental

# nets that the patch names are found, or made
proc patch_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {![string match eco_net_* $name]} {
      error "the routed database has no net $name"
    }
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# the cells next to the patch, for its place
set neighbours [dict create]
foreach gate $eco_gates {
  foreach {pin name} [lindex $gate 2] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      dict set neighbours [[[$net getFirstOutput] getInst] getName] 1
    }
  }
}
foreach {port name} $eco_replaced {
  foreach term [[$block findNet $name] getITerms] {
    dict set neighbours [[$term getInst] getName] 1
  }
}
set x 0
set y 0
foreach name [dict keys $neighbours] {
  lassign [scan_center [$block findInst $name]] cx cy
  incr x $cx
  incr y $cy
}
set center [list [expr {$x / [dict size $neighbours]}] [expr {$y / [dict size $neighbours]}]]
puts "eco: patch placed around [lmap value $center {expr {$value / 1000.0}}] um, beside [dict size $neighbours] cells"

# old drivers of the replaced nets are cut off
set dead {}
foreach {port name} $eco_replaced {
  set driver [[$block findNet $name] getFirstOutput]
  lappend dead [$driver getInst]
  $driver disconnect
}

# new gates
set added {}
foreach gate $eco_gates {
  lassign $gate name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [patch_net $net]
  }
  lappend added $inst
}

# new registers, as scan flops on the clock and enable of the nearest register of the same clock net
foreach register $eco_registers {
  lassign $register name master pins
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} $master -> size vt]} {
    error "no scan flop for $master"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFH${size}_ASAP7_75t_$vt] $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [patch_net $net]
  }
  set nearest ""
  set nearest_distance inf
  foreach other [$block getInsts] {
    if {![string match SDFH* [[$other getMaster] getName]] || $other eq $inst} continue
    if {[scan_clock_root [$other findITerm CLK]] ne "hclk"} continue
    set clock_driver [[[$other findITerm CLK] getNet] getFirstOutput]
    if {[string match ICG* [[[$clock_driver getInst] getMaster] getName]]} continue
    set distance [scan_distance $center [scan_center $other]]
    if {$distance < $nearest_distance} {
      set nearest $other
      set nearest_distance $distance
    }
  }
  [$inst findITerm CLK] connect [[$nearest findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
  puts "eco: $name clocked and enabled as [$nearest getName]"
  lappend added $inst
}

# logic that drives nothing any more goes, back through its cone
set removed {}
set lost {}
while {[llength $dead]} {
  set inst [lindex $dead 0]
  set dead [lrange $dead 1 end]
  if {[lsearch -exact $removed [$inst getName]] >= 0} continue
  set loaded 0
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      set net [$term getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        set loaded 1
      }
    }
  }
  if {$loaded} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$term isInputSignal]} {
      set driver [$net getFirstOutput]
      $term disconnect
      lappend lost [$net getName]
      if {$driver ne "NULL" && ![[$driver getInst] isBlock]
          && [[[$driver getInst] getMaster] getType] eq "CORE" && ![[$driver getInst] isDoNotTouch]
          && ![string match {*DFF*} [[[$driver getInst] getMaster] getName]]
          && ![string match {SDFH*} [[[$driver getInst] getMaster] getName]]
          && ![string match {DLL*} [[[$driver getInst] getMaster] getName]]} {
        lappend dead [$driver getInst]
      }
    } else {
      $term disconnect
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
}
puts "eco: [llength $added] cells added, [llength $removed] removed: [join $removed { }]"

# the new registers join the hclk segment of chain 0, ahead of its lockup
set lockup ""
foreach inst [$block getInsts] {
  if {[string match DLL* [[$inst getMaster] getName]] && [scan_clock_root [$inst findITerm CLK]] eq "hclk"} {
    lappend lockup $inst
  }
}
if {[llength $lockup] != 1} {
  error "expected one lockup latch on hclk, found [llength $lockup]"
}
set registers [lmap register $eco_registers {$block findInst [lindex $register 0]}]
scan_link $lockup $registers
puts "eco: [join [lmap inst $registers {$inst getName}] { }] ahead of [$lockup getName]"

# the new cells are placed around the patch's centre; every other cell stays where it is
foreach inst $added {
  $inst setLocation {*}$center
  $inst setPlacementStatus PLACED
}
set kept {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $added {
  puts "eco: [$inst getName] [[$inst getMaster] getName] at [lmap value [$inst getLocation] {expr {$value / 1000.0}}]"
}

# the old filler goes back wherever it fits, and new filler takes the rest
set taken {}
foreach inst $added {
  lappend taken [$inst getBBox]
}
set restored 0
foreach filler $fillers {
  lassign $filler name master location orient
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  set box [$inst getBBox]
  set clash 0
  foreach other $taken {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      set clash 1
      break
    }
  }
  if {$clash} {
    odb::dbInst_destroy $inst
  } else {
    $inst setPlacementStatus PLACED
    incr restored
  }
}
filler_placement -prefix ECO_FILLER_ {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
puts "eco: [llength $fillers] filler cells before, $restored put back"
global_connect
check_placement -verbose

save_stage eco_place

# wires of every net on a new cell, and of every net that lost a pin, are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name $lost {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again: [lsort [dict keys $touched]]"
global_route -end_incremental
detailed_route -top_routing_layer M7 -output_drc $reports/drc.rpt -verbose 1

save_stage eco

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/eco.spef
read_spef $build/eco.spef
foreach scene {SS FF shift_SS shift_FF} {
  report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/hold_$scene.rpt
}
report_scenes $reports/summary.rpt
