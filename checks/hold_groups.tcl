source flow/top/load.tcl

set corner $::env(CORNER)
set stage $::env(STAGE)

# the routed top on its extraction in func mode, one corner, as at sign-off
foreach lib [concat [kit_libs $corner] $memory_lib $::env(TILE_VIEWS)/dm_tile_$corner.lib] {
  read_liberty $lib
}
read_db $build/$stage.odb
set ::clock_tree_built 1
set ::DM_MODE func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $build/$stage.spef

# memory input pins by bus, from the memory's abstract, clocks left out
set memory_pins {}
set stream [open $memory_lef]
set pin ""
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin [regsub {\[\d+\]$} $name ""]
  } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+INPUT} $line] && $pin ni $memory_pins} {
    lappend memory_pins $pin
  }
}
close $stream
set memory_pins [lmap pin $memory_pins {
  if {[get_property [lindex [get_lib_pins */$memory_master/$pin*] 0] is_clock]} continue
  set pin
}]
if {![llength $memory_pins]} {
  error "hold_groups: no input pins of $memory_master in its LEF"
}

set memories [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == $memory_master"] {get_full_name $cell}]]
if {[llength $memories] != 2} {
  error "hold_groups: [llength $memories] instances of $memory_master, not two"
}
set groups {}
foreach memory $memories {
  foreach pin $memory_pins {
    lappend groups "[lindex [split $memory .] 0] $pin"
  }
}
foreach pin $memory_pins {
  lappend groups "both memories $pin"
}
foreach pin {D SI} {
  foreach clock {clk hclk} {
    lappend groups "flop $pin $clock"
  }
}
lappend groups "tile inputs" "output ports" other

# HOLD_SKIP leaves one group out, for the case that must fail
set skipped [expr {[info exists ::env(HOLD_SKIP)] ? $::env(HOLD_SKIP) : ""}]
if {$skipped ne "" && $skipped ni $groups} {
  error "hold_groups: HOLD_SKIP names no group: $skipped"
}

# clock of each register
set register_clock [dict create]
foreach clock {clk hclk} {
  foreach cell [all_registers -clock $clock] {
    set name [get_full_name $cell]
    if {[dict exists $register_clock $name] && [dict get $register_clock $name] ne $clock} {
      error "hold_groups: $name is clocked by both clk and hclk"
    }
    dict set register_clock $name $clock
  }
}
set flops [dict create]
foreach cell [all_registers -edge_triggered] {
  dict set flops [get_full_name $cell] 1
}

proc endpoint_group {pin} {
  global register_clock flops memory_master
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set port [get_property $pin lib_pin_name]
  if {$master eq $memory_master} {
    return "[lindex [split $name .] 0] [regsub {\[\d+\]$} $port {}]"
  }
  if {$master eq "dm_tile"} {
    return "tile inputs"
  }
  if {[dict exists $flops $name] && [dict exists $register_clock $name] && $port in {D SI}} {
    return "flop $port [dict get $register_clock $name]"
  }
  return other
}

# Each hold buffer is followed forward through buffers, hold buffers or not, to the pins that it serves. A
# buffer in front of the same pin of both memories, before the net splits, belongs to both and has a group of
# its own. A buffer whose pins lie in several groups counts in the group of most of them, ties going to the
# earlier group.
set placed [dict create]
set unplaced {}
set mixed 0
set endpoints [dict create]
set pin_objects [dict create]
set buffers 0
foreach cell [get_cells hold*] {
  set name [get_full_name $cell]
  incr buffers
  set served [dict create]
  set queue [list $cell]
  set seen [dict create $name 1]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set output [get_pins -quiet -of_objects $current -filter "direction == output"]
    if {[llength $output] != 1 || ![llength [set net [get_nets -quiet -of_objects $output]]]} continue
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set load [get_cells -of_objects $pin]
      if {[string match BUF* [get_property $load ref_name]]} {
        if {![dict exists $seen [get_full_name $load]]} {
          dict set seen [get_full_name $load] 1
          lappend queue $load
        }
        continue
      }
      dict set served [get_full_name $pin] [endpoint_group $pin]
      dict set pin_objects [get_full_name $pin] $pin
    }
    foreach port [get_ports -quiet -of_objects $net] {
      dict set pin_objects [get_full_name $port] $port
      dict set served [get_full_name $port] [expr {[get_property $port direction] eq "output" ? "output ports" : "other"}]
    }
  }
  if {![string match BUF* [get_property $cell ref_name]] || ![dict size $served]} {
    lappend unplaced $name
    continue
  }

  set votes [dict create]
  dict for {pin group} $served {
    dict incr votes $group
  }
  foreach pin $memory_pins {
    set pair [lmap memory $memories {string cat [lindex [split $memory .] 0] " " $pin}]
    if {[dict exists $votes [lindex $pair 0]] && [dict exists $votes [lindex $pair 1]]} {
      set count 0
      foreach group $pair {
        incr count [dict get $votes $group]
        dict unset votes $group
      }
      dict set votes "both memories $pin" $count
      dict for {served_pin group} $served {
        if {$group in $pair} {
          dict set served $served_pin "both memories $pin"
        }
      }
    }
  }
  if {[dict size $votes] > 1} {
    incr mixed
  }
  set best ""
  foreach group $groups {
    if {[dict exists $votes $group] && ($best eq "" || [dict get $votes $group] > [dict get $votes $best])} {
      set best $group
    }
  }
  if {$best eq $skipped} {
    lappend unplaced $name
    continue
  }
  dict lappend placed $best $name
  dict for {pin group} $served {
    if {$group eq $best} {
      dict set endpoints $best $pin 1
    }
  }
}

# Where a path starts, and the clock arrival at its launch: for a register the pin that clocks it, on the edge
# that opens it, and for an input port the arrival at the port (the reference pin of its input delay and the
# driving cell).
proc start_point {end} {
  global register_clock memory_master memory_clock_pins
  set pin [$end startpoint]
  if {[sta::Pin_is_top_level_port $pin]} {
    return [list "input" [get_full_name $pin] [sta::time_sta_ui [[[$end path] start_path] arrival]]]
  }
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {$master eq $memory_master} {
    set kind memory
    # read data launch from the read clock, which the memory table lists first
    set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == [lindex $memory_clock_pins 0]"]
  } else {
    set clock_pin [lmap input [get_pins -of_objects $cell -filter "direction == input"] {
      expr {[get_property $input is_clock] ? $input : [continue]}
    }]
    if {$master eq "dm_tile"} {
      set kind tile
    } elseif {[dict exists $register_clock $name]} {
      set kind "[expr {[string match DLL* $master] || [string match DHL* $master] ? {latch} : {flop}}] [dict get $register_clock $name]"
    } else {
      set kind other
    }
  }
  if {[llength $clock_pin] != 1} {
    error "hold_groups: no single clock pin on $name, the start of a path to [get_full_name [$end pin]]"
  }
  # the low-transparent lockup latch opens on the falling edge
  set edge [expr {[string match DLL* $master] ? "fall" : "rise"}]
  list $kind $name [get_property $clock_pin arrival_min_$edge]
}

proc ps {time} {
  format %.1f [sta::time_sta_ui $time]
}

proc describe {end} {
  lassign [start_point $end] kind name launch
  set hold_buffers [llength [lsort -unique [lmap point [$end points] {
    set pin [$point pin]
    if {[sta::Pin_is_top_level_port $pin]} continue
    set cell [get_full_name [get_cells -of_objects $pin]]
    expr {[string match hold* $cell] ? $cell : [continue]}
  }]]]
  format "launch %.1f, capture %s, data %s, hold %s, required %s, slack %s ps, %d hold buffers, from %s %s to %s" \
    $launch [ps [$end target_clk_arrival]] [ps [$end data_arrival_time]] [ps [$end margin]] \
    [ps [$end data_required_time]] [ps [$end slack]] $hold_buffers $kind $name [get_full_name [$end pin]]
}

# One path per endpoint. Pins of the other group need not be endpoints, so paths run through them instead.
proc group_paths {group pins} {
  if {$group eq "other"} {
    set ends [find_timing_paths -through $pins -path_delay min -group_path_count 100000 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $pins -path_delay min -group_path_count 100000 -endpoint_path_count 1]
  }
  lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack]}}}} $ends
}

proc tally {counts} {
  join [lmap {kind count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {string cat $kind " " $count}] ", "
}

proc report_group {group pins} {
  set ends [group_paths $group $pins]
  if {![llength $ends]} {
    puts "hold group $group: no hold path in func mode"
    return
  }
  set starts [dict create]
  foreach end $ends {
    dict incr starts [lindex [start_point $end] 0]
  }
  if {$group eq "other"} {
    set reach "[llength $ends] paths through its [llength $pins] pins"
  } else {
    set reach "[llength [lsort -unique [lmap end $ends {get_full_name [$end pin]}]]] of [llength $pins] endpoints timed"
  }
  puts "hold group $group: $reach, starts [tally $starts]"
  puts "hold group $group: worst: [describe [lindex $ends 0]]"
  puts "hold group $group: median: [describe [lindex $ends [expr {[llength $ends] / 2}]]]"
}

# A buffer can have no path in func mode, for instance on the way from scan_in to an SI pin, whose hold is
# timed in shift mode alone. It still counts in its group, as untimed.
set total 0
foreach group $groups {
  set names [expr {[dict exists $placed $group] ? [dict get $placed $group] : {}}]
  set pins [expr {[dict exists $endpoints $group] ? [dict keys [dict get $endpoints $group]] : {}}]
  incr total [llength $names]
  puts "hold group $group: [llength $names] buffers, [llength $pins] endpoints"
  if {$group eq "other" && [llength $pins]} {
    set kinds [dict create]
    foreach pin $pins {
      set object [dict get $pin_objects $pin]
      if {[sta::Pin_is_top_level_port $object]} {
        dict incr kinds port
      } else {
        dict incr kinds "[get_property [get_cells -of_objects $object] ref_name]/[get_property $object lib_pin_name]"
      }
    }
    puts "hold group other: pins [tally $kinds]"
  }
  if {[llength $names]} {
    set starts [dict create]
    foreach name $names {
      set end [lindex [find_timing_paths -through [get_pins $name/Y] -path_delay min] 0]
      dict incr starts [expr {$end eq "" ? "untimed" : [lindex [start_point $end] 0]}]
    }
    puts "hold group $group: buffers by the start of their worst path: [tally $starts]"
  }
  if {![llength $pins]} continue
  report_group $group [lmap pin $pins {dict get $pin_objects $pin}]
}

# the same count from the database, apart from the timer's netlist
set stored 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr stored
  }
}

puts "hold groups $corner: $total buffers in [dict size $placed] groups, $mixed of them serving more than one group"
if {[llength $unplaced]} {
  puts "hold groups $corner: in no group: [lrange $unplaced 0 9][expr {[llength $unplaced] > 10 ? { ...} : {}}]"
}
if {!$stored} {
  puts "FAIL hold groups $corner: no hold* instance in $build/$stage.odb"
  exit 1
}
if {$total != $stored || $buffers != $stored || [llength $unplaced]} {
  puts "FAIL hold groups $corner: $total of $stored hold buffers in a group, [llength $unplaced] in none"
  exit 1
}

# HOLD_CEILINGS: ceilings of the plan, each "GLOBS=COUNT" over the groups that the globs match, or "total=COUNT",
# separated by semicolons
if {[info exists ::env(HOLD_CEILINGS)]} {
  set over 0
  foreach entry [split $::env(HOLD_CEILINGS) ";"] {
    lassign [split [string trim $entry] =] globs ceiling
    if {![string is integer -strict $ceiling]} {
      puts "FAIL hold groups $corner: bad ceiling '$entry'"
      exit 1
    }
    if {$globs eq "total"} {
      set count $total
    } else {
      set matched [lmap group $groups {
        expr {[llength [lmap glob $globs {expr {[string match $glob $group] ? 1 : [continue]}}]] ? $group : [continue]}
      }]
      if {![llength $matched]} {
        puts "FAIL hold groups $corner: ceiling '$globs' matches no group"
        exit 1
      }
      set count 0
      foreach group $matched {
        incr count [expr {[dict exists $placed $group] ? [llength [dict get $placed $group]] : 0}]
      }
    }
    puts "hold ceiling $globs: $count buffers, at most $ceiling"
    if {$count > $ceiling} {
      puts "hold ceiling $globs: over by [expr {$count - $ceiling}]"
      incr over
    }
  }
  if {$over} {
    puts "FAIL hold groups $corner: $over ceilings exceeded"
    exit 1
  }
}
puts "PASS hold groups $corner: $total of $stored hold buffers in a group"
