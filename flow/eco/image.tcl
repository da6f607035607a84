source flow/top/load.tcl
read_views
read_def $build/final.def

# the bay around the patch; the new cells' outlines go to a list in pixels, for marking
set block [ord::get_db_block]
set cells [lmap inst [$block getInsts] {
  expr {[string match eco_* [$inst getName]] || [string match u_ahb.rstdet* [$inst getName]] ? $inst : [continue]}
}]
set units [$block getDbUnitsPerMicron]
set xs {}
set ys {}
foreach inst $cells {
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set margin [expr {8 * $units}]
set left [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
set bottom [expr {[tcl::mathfunc::min {*}$ys] - $margin}]
set side [expr {max([tcl::mathfunc::max {*}$xs] - $left, [tcl::mathfunc::max {*}$ys] - $bottom) + $margin}]
set width 1200
set scale [expr {double($width) / $side}]
save_image -area [lmap value [list $left $bottom [expr {$left + $side}] [expr {$bottom + $side}]] {expr {double($value) / $units}}] \
  -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/reports/patch.png
set stream [open $build/reports/patch_cells.txt w]
foreach inst $cells {
  set box [$inst getBBox]
  puts $stream [format "rectangle %d,%d %d,%d" [expr {round(([$box xMin] - $left) * $scale)}] \
    [expr {round(($bottom + $side - [$box yMax]) * $scale)}] [expr {round(([$box xMax] - $left) * $scale)}] \
    [expr {round(($bottom + $side - [$box yMin]) * $scale)}]]
}
close $stream
