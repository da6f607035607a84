# Cells of a kept group that the placer may leave anywhere, such as a tie that drives nothing yet, are moved
# beside the group's anchor cell after global placement, ahead of legalization. KEEP_ANCHORS matches the anchors
# (u_ahb.id_bit*.u_gate); the group is every instance that shares the anchor's name up to its last dot.
set build $::env(BUILD_DIR)
read_db $build/global_place.odb
set block [ord::get_db_block]

set anchors [lmap inst [$block getInsts] {
  if {![string match $::env(KEEP_ANCHORS) [$inst getName]]} continue
  set inst
}]
if {![llength $anchors]} {
  error "beside: no instance matches KEEP_ANCHORS $::env(KEEP_ANCHORS)"
}

set moved 0
foreach anchor $anchors {
  set prefix [string range [$anchor getName] 0 [string last . [$anchor getName]]]
  lassign [$anchor getLocation] x y
  set left $x
  set right [expr {$x + [[$anchor getMaster] getWidth]}]
  set side 0
  foreach inst [$block getInsts] {
    if {$inst eq $anchor || [string first $prefix [$inst getName]] != 0} continue
    set width [[$inst getMaster] getWidth]
    if {$side % 2 == 0} {
      $inst setLocation $right $y
      incr right $width
    } else {
      incr left -$width
      $inst setLocation $left $y
    }
    incr side
    incr moved
  }
  if {!$side} {
    error "beside: [$anchor getName] has no other cell in its group"
  }
}
puts "beside: $moved cells moved beside [llength $anchors] anchors"

write_db $build/global_place.odb
write_def $build/global_place.def
