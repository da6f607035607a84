source flow/top/load.tcl

set mode $::env(DM_MODE)
set corner $::env(CORNER)
set stage $::env(STAGE)

# the routed top on its extraction, one mode and corner, as at sign-off
foreach lib [concat [kit_libs $corner] $memory_lib $::env(TILE_VIEWS)/dm_tile_$corner.lib] {
  read_liberty $lib
}
read_db $build/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $build/$stage.spef

# Every path between clk and hclk, one per endpoint. A path under set_max_delay is one of the written crossings
# and has no hold check. Any other is timed as if the two clocks were related, which they are not in this mode.
set synchronous 0
set bounded 0
foreach {from to} {clk hclk hclk clk} {
  foreach kind {max min} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $kind \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
      set points [$end points]
      set start [get_full_name [[lindex $points 0] pin]]
      set finish [get_full_name [[lindex $points end] pin]]
      set slack [sta::format_time [$end slack] 1]
      if {$kind eq "max" && [$end is_path_delay]} {
        incr bounded
        puts "bounded $from -> $to: $start -> $finish, slack $slack ps"
      } else {
        incr synchronous
        set check [expr {$kind eq "max" ? "setup" : "hold"}]
        puts "synchronous $check $from -> $to: $start -> $finish, slack $slack ps"
      }
    }
  }
}

puts "FIGURE crossing_paths_bounded_${mode}_$corner $bounded"
puts "FIGURE crossing_paths_synchronous_${mode}_$corner $synchronous"
if {$synchronous} {
  puts "FAIL clock crossings $mode $corner: $synchronous paths between clk and hclk timed as synchronous"
  exit 1
}
puts "PASS clock crossings $mode $corner: $bounded endpoints between clk and hclk, each under its written bound"
