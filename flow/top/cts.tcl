source flow/top/load.tcl
read_corners
read_db $build/stitch.odb
tool_settings
read_modes
set_estimates
set_layers
set_dont_use $kit_dont_use
estimate_parasitics -placement
set reports $build/reports/cts
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the clock port behind a pin, back through buffers alone, so that a gated branch never counts
proc tree_port {term} {
  while {1} {
    set net [$term getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set term [[$driver getInst] findITerm A]
  }
}

# The tree builder would put the SRAM clock pins on the tiles' macro tree, well ahead of the registers that
# talk to them. They come off here and go onto the register tree once it stands.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $memory_master} continue
  foreach pin $memory_clock_pins {
    set term [$inst findITerm $pin]
    # behind a clock gate of its own, the gate's clock pin moves instead
    set driver [[$term getNet] getFirstOutput]
    set gated 0
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set term [[$driver getInst] findITerm CLK]
      set gated 1
    }
    lappend sram_clocks $term [tree_port $term] $gated $pin
    $term disconnect
  }
}

# clock trees
# BUFx12 throughout, wires priced on M5. The tiles' clock pins count with the insertion delay of their views,
# so that the top's registers meet the tiles' own. The skew bound keeps the builder from spending skew on
# timing.
set tree_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -root_buf $tree_buffer -buf_list $tree_buffer -max_skew 25

# The tiles' clock pins sit at the edge of the gcells that the tiles half cover. The leaf nets into them go
# without the tree's non-default rule, whose double spacing overflowed those gcells at the global route.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dm_tile"} {
    [[$inst findITerm clk] getNet] setNonDefaultRule NULL
  }
}

# Each SRAM clock pin joins the register tree at the earliest leaf whose driver stands within 50 um of it, or
# else at the nearest leaf. An early clock eases the SRAM's 50 ps of hold at its inputs, and its read data
# have time to spare.
foreach {term port gated pin} $sram_clocks {
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set leaves {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set registers [lsearch -all -inline [lmap load [$net getITerms] {[[$load getInst] getMaster] getName}] SDFH*]
    if {![llength $registers] || [tree_port [[$driver getInst] findITerm A]] ne $port} continue
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    set arrival [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
    lappend leaves [list $net $distance $arrival]
  }
  if {![llength $leaves]} {
    error "no leaf of the $port tree for [[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  set near [lmap leaf $leaves {expr {[lindex $leaf 1] <= 50000 ? $leaf : [continue]}}]
  if {[llength $near]} {
    set leaf [lindex [lsort -real -index 2 $near] 0]
  } else {
    set leaf [lindex [lsort -integer -index 1 $leaves] 0]
  }
  lassign $leaf net distance arrival

  # A gate taken from a leaf clocks its SRAM a gate's delay after the registers there. CTS_MACRO_GATE_LEVEL
  # takes it that many buffers nearer the root, short of the port's own net: one count for every gate, or a
  # count for each clock pin of the memory (PIN=COUNT, one for each pin).
  if {$gated && [info exists ::env(CTS_MACRO_GATE_LEVEL)]} {
    set levels $::env(CTS_MACRO_GATE_LEVEL)
    if {[string is integer -strict $levels]} {
      set levels [lmap clock_pin $memory_clock_pins {string cat $clock_pin = $levels}]
    }
    set count [lindex [lmap entry $levels {expr {[lindex [split $entry =] 0] eq $pin ? [lindex [split $entry =] 1] : [continue]}}] 0]
    if {$count eq ""} {
      error "CTS_MACRO_GATE_LEVEL $::env(CTS_MACRO_GATE_LEVEL) gives no count for $pin"
    }
    for {set level 0} {$level < $count} {incr level} {
      set upper [[[[$net getFirstOutput] getInst] findITerm A] getNet]
      if {[llength [$upper getBTerms]]} break
      set net $upper
    }
    set arrival [get_property [get_pins [[[$net getFirstOutput] getInst] getName]/Y] arrival_max_rise]
  }
  $term connect $net
  puts [format "cts: %s/%s on %s, %.1f um from its driver, which the clock reaches at %.1f ps" \
    [[$term getInst] getName] [[$term getMTerm] getName] [$net getName] [expr {double($distance) / $dbu}] $arrival]

  # CTS_MACRO_GATE_MASTER: a gate that drives its memory pin in a fraction of the smallest gate's delay
  if {$gated && [info exists ::env(CTS_MACRO_GATE_MASTER)]} {
    set master [[ord::get_db] findMaster $::env(CTS_MACRO_GATE_MASTER)]
    if {$master eq "NULL"} {
      error "no cell $::env(CTS_MACRO_GATE_MASTER) for the memory clock gates"
    }
    [$term getInst] swapMaster $master
    puts "cts: [[$term getInst] getName] is now a $::env(CTS_MACRO_GATE_MASTER)"
  }
}

# TILE_CLOCK_BUFFERS: buffers in series in front of each tile's clock pin, inserted once the top's registers are
# balanced against the tiles' views, so that the tiles launch later against the top's registers that capture
# their outputs. The tiles' own inputs have the hold slack to give.
if {[info exists ::env(TILE_CLOCK_BUFFERS)]} {
  set spine_y [expr {[[$block getDieArea] yMax] / 2}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dm_tile"} continue
    set box [[$inst findITerm clk] getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    set y [expr {$y + ($spine_y / $dbu > $y ? 1.0 : -1.0)}]
    foreach master $::env(TILE_CLOCK_BUFFERS) {
      insert_buffer -buffer_cell $master -load_pins [get_pins [$inst getName]/clk] -location [list $x $y] \
        -buffer_name tile_clock_delay -net_name tile_clock_delay
    }
  }
  puts "cts: [llength $::env(TILE_CLOCK_BUFFERS)] buffers in front of each tile's clock pin"
}

# port budgets from the tree's mean arrival
set ::clock_tree_built 1
read_modes
free_scan_enable
estimate_parasitics -placement
report_scenes $reports/before_repair.rpt

# slew and load of the tree and of scan_en, then setup and hold in both modes at both corners
repair_clock_nets
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10 {*}$::hold_repair_options

detailed_placement
check_placement -verbose
global_connect

# skew and insertion delay of the top's own registers; the tiles' pins count with their views' insertion delay
# only where -include_internal_latency says so
estimate_parasitics -placement
report_cts -out_file $reports/cts.rpt
foreach scene {SS FF} {
  report_clock_skew -scenes $scene -digits 1 > $reports/skew_$scene.rpt
  report_clock_skew -hold -scenes $scene -digits 1 >> $reports/skew_$scene.rpt
  report_clock_latency -scenes $scene -digits 1 > $reports/latency_$scene.rpt
  report_clock_latency -scenes $scene -include_internal_latency -digits 1 >> $reports/latency_$scene.rpt
}
foreach scene {SS FF shift_SS shift_FF} {
  report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/hold_$scene.rpt
}
report_scenes $reports/summary.rpt
report_design_area >> $reports/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

save_stage cts
