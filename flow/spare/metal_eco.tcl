# Metal-only ECO on a routed, signed-off top. Each gate of ECO_PATCH is mapped onto the nearest free spare of
# its kind; only wires and vias change. Every net that the patch does not connect is held as it was routed:
# it becomes a special net for the router, with its own shapes as fixed special wires, and gets its ordinary
# wiring back afterwards. The nets that the change rerouted are listed in reports/eco/rerouted.txt.
source flow/top/load.tcl
read_db $::env(ECO_START)
tool_settings
set_layers
set block [ord::get_db_block]
set reports $build/reports/eco
file mkdir $reports

proc fail {message} {
  error "metal eco: $message"
}

proc term {ref} {
  global block
  if {![regexp {^(.+)/([^/]+)$} $ref - name pin]} {
    fail "$ref is not INSTANCE/PIN"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    fail "$name has no pin $pin"
  }
  return $term
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the patch: gate, kind, output (new, or over:INSTANCE/PIN to take over the net that the pin drives, which
# then drives the gate instead), then PIN=SOURCE with SOURCE an INSTANCE/PIN, another gate, hi or lo
set gates {}
set stream [open $::env(ECO_PATCH)]
foreach line [split [read $stream] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] < 4} {
    fail "unread patch line: $line"
  }
  lassign $fields gate kind output
  dict set gates $gate [dict create kind $kind output $output inputs [lrange $fields 3 end]]
}
close $stream

# the state of every wire before the change
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set box [$via getBBox]
      lappend shapes [list via $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}]]
    } else {
      lappend shapes [list wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}
proc signature {shapes} {
  return [join [lmap shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      list via [[lindex $shape 1] getName] {*}[lrange $shape 2 end]
    } else {
      list wire [[lindex $shape 1] getName] {*}[lrange $shape 2 end]
    }
  }] ";"]
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [signature [wire_shapes $net]]
}

# takeovers: the driver moves to a net of its own, and the gate drives the old net
set changed [dict create]
set outputs [dict create]
dict for {gate spec} $gates {
  set output [dict get $spec output]
  if {$output eq "new"} {
    set net [odb::dbNet_create $block eco_$gate]
    dict set outputs $gate $net
  } elseif {[regexp {^over:(.+)$} $output - ref]} {
    set driver [term $ref]
    set net [$driver getNet]
    if {$net eq "NULL" || ![$driver isOutputSignal]} {
      fail "$ref drives no net"
    }
    set raw [odb::dbNet_create $block eco_${gate}_in]
    $driver disconnect
    $driver connect $raw
    dict set outputs $gate $net
    dict set changed [$net getName] $net
    dict set changed [$raw getName] $raw
  } else {
    fail "gate $gate: unread output $output"
  }
}

# free spares by kind
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_([a-z0-9]+)_\d+$} [$inst getName] - island kind]} continue
  set used 0
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] ne "SIGNAL"} continue
    set net [$pin getNet]
    if {[$pin isInputSignal] && ($net eq "NULL" || [$net getName] ne "spare_${island}_lo")} {
      set used 1
    }
    if {[$pin isOutputSignal] && $net ne "NULL"} {
      set used 1
    }
  }
  if {!$used} {
    dict lappend free $kind $inst
  }
}

# each gate on the free spare of its kind nearest to the pins that it joins
set mapped [dict create]
dict for {gate spec} $gates {
  set kind [dict get $spec kind]
  if {![dict exists $free $kind] || ![llength [dict get $free $kind]]} {
    fail "no free spare of kind $kind for gate $gate"
  }
  set points {}
  foreach input [dict get $spec inputs] {
    set source [lindex [split $input =] 1]
    if {[string match */* $source]} {
      lappend points [centre [[term $source] getInst]]
    } elseif {[dict exists $mapped $source]} {
      lappend points [centre [dict get $mapped $source]]
    }
  }
  foreach pin [[dict get $outputs $gate] getITerms] {
    lappend points [centre [$pin getInst]]
  }
  set best ""
  foreach inst [dict get $free $kind] {
    lassign [centre $inst] x y
    set cost 0
    foreach point $points {
      incr cost [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    }
    if {$best eq "" || $cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
  dict set mapped $gate $best
}

# wiring: each pin named by the patch leaves its tie; tie-low inputs stay where they are
dict for {gate spec} $gates {
  set inst [dict get $mapped $gate]
  regexp {^spare_(\d+)_} [$inst getName] - island
  $inst setDoNotTouch 0
  set output [dict get $outputs $gate]
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] eq "SIGNAL" && [$pin isOutputSignal]} {
      $pin connect $output
      dict set changed [$output getName] $output
    }
  }
  foreach input [dict get $spec inputs] {
    lassign [split $input =] name source
    set pin [$inst findITerm $name]
    if {$pin eq "NULL" || ![$pin isInputSignal]} {
      fail "gate $gate: [[$inst getMaster] getName] has no input $name"
    }
    set tie [$pin getNet]
    if {$source eq "lo"} {
      continue
    } elseif {$source eq "hi"} {
      set net [$block findNet spare_${island}_hi]
    } elseif {[string match */* $source]} {
      set net [[term $source] getNet]
    } elseif {[dict exists $outputs $source]} {
      set net [dict get $outputs $source]
    } else {
      fail "gate $gate: unknown source $source"
    }
    foreach held [list $tie $net] {
      $held setDoNotTouch 0
      dict set changed [$held getName] $held
    }
    $pin disconnect
    $pin connect $net
    $tie setDoNotTouch 1
  }
  $inst setDoNotTouch 1
  lassign [centre $inst] x y
  puts [format "metal eco: %s %s on %s at %.3f %.3f um" $gate [dict get $spec kind] [$inst getName] [expr {$x / 1000.0}] \
    [expr {$y / 1000.0}]]
}

# the changed nets lose their wires; every other routed net is held as fixed special wiring
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]] || [$net getWire] eq "NULL"} continue
  set shapes [wire_shapes $net]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - via x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      lassign $shape - layer x1 y1 x2 y2
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
    }
  }
  $net setSpecial
  lappend held $net
}
puts "metal eco: [dict size $changed] nets to route, [llength $held] routed nets held"

# The changed nets alone, on the layers and settings of the top's routing. The router's closing count also
# takes each held net's wires against their own special copies, so it reads high; the finish stage checks the
# layout as it is saved.
set_global_routing_layer_adjustment M2-M3 0.10
set_global_routing_layer_adjustment M4-M7 0.10
global_route -congestion_iterations 100 -allow_congestion -verbose
detailed_route -top_routing_layer M7 -output_drc $reports/drc.rpt -verbose 1

# the held nets get their own wiring back
foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}

# every net compared with its wiring before the change
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set now [signature [wire_shapes $net]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend rerouted $name
  }
}
set stream [open $reports/rerouted.txt w]
puts $stream [join [lsort $rerouted] "\n"]
close $stream
set strays [lmap name $rerouted {expr {[dict exists $changed $name] ? [continue] : $name}}]
puts "metal eco: [llength $rerouted] nets rerouted, [llength $strays] of them outside the change"
if {[llength $strays]} {
  fail "nets outside the change were rerouted: [join [lrange $strays 0 9] { }]"
}

save_stage eco
