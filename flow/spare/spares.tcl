# Spare islands from SPARE_ISLANDS (island, kit, x, y) and the kits of SPARE_KITS, in flavour SPARE_VT, added to
# the globally placed stage before legalization. Every input is tied low through the island's own tie cell
# and every output is left open. Cells and tie nets are don't-touch, so no repair, resizing or fill step
# changes them.
set build $::env(BUILD_DIR)
read_db $build/global_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set vt $::env(SPARE_VT)

proc master {cell} {
  global db vt
  set master [$db findMaster ${cell}_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    error "spares: no cell ${cell}_ASAP7_75t_$vt in the database"
  }
  return $master
}

# kits
set kits {}
set stream [open $::env(SPARE_KITS)]
foreach line [split [read $stream] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign [split $line "\t"] kit kind cell count
  dict lappend kits $kit [list $kind $cell $count]
}
close $stream

proc add_cell {name cell x y} {
  global block
  set master [master $cell]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setOrient R0
  $inst setPlacementStatus PLACED
  return [list $inst [$master getWidth]]
}

# islands, each a row of cells centred on its site
set stream [open $::env(SPARE_ISLANDS)]
set count 0
set kept {}
foreach line [split [read $stream] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign [split $line "\t"] island kit x y
  if {![dict exists $kits $kit]} {
    error "spares: island $island names kit $kit, which $::env(SPARE_KITS) lacks"
  }
  set cells [list [list tiehi TIEHIx1 1] [list tielo TIELOx1 1] {*}[dict get $kits $kit]]
  set width 0
  foreach entry $cells {
    lassign $entry kind cell number
    incr width [expr {$number * [[master $cell] getWidth]}]
  }
  set left [expr {$x - $width / 2}]

  set low [odb::dbNet_create $block spare_${island}_lo]
  set high [odb::dbNet_create $block spare_${island}_hi]
  foreach net [list $low $high] {
    $net setSigType SIGNAL
    lappend kept $net
  }
  foreach entry $cells {
    lassign $entry kind cell number
    for {set k 0} {$k < $number} {incr k} {
      set name [expr {$kind in {tiehi tielo} ? "spare_${island}_$kind" : "spare_${island}_${kind}_$k"}]
      lassign [add_cell $name $cell $left $y] inst cell_width
      lappend kept $inst
      incr left $cell_width
      incr count
      foreach term [$inst getITerms] {
        if {[$term getSigType] ne "SIGNAL"} continue
        if {$kind eq "tiehi" && [$term isOutputSignal]} {
          $term connect $high
        } elseif {$kind eq "tielo" && [$term isOutputSignal]} {
          $term connect $low
        } elseif {[$term isInputSignal]} {
          $term connect $low
        }
      }
    }
  }
}
close $stream
global_connect

# don't-touch only once connected, since the database then refuses any change
foreach object $kept {
  $object setDoNotTouch 1
}
puts "spares: $count cells placed"

write_db $build/global_place.odb
write_def $build/global_place.def
