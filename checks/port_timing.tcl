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

# port groups of the interface, each with its clock and direction
set groups {
  index   clk  in  {in_valid in_index[*]}
  results clk  out {out_valid out_labels[*] out_cand[*] out_none}
  ahb_in  hclk in  {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}
  ahb_out hclk out {hreadyout hrdata[*] hresp}
}

foreach {group clock direction patterns} $groups {
  set ports [get_ports $patterns]
  set arrivals {}
  set slacks [dict create max {} min {}]
  foreach kind {max min} {
    if {$direction eq "in"} {
      set ends [find_timing_paths -from $ports -path_delay $kind -group_path_count 100000 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -to $ports -path_delay $kind -group_path_count 100000 -endpoint_path_count 1]
    }
    if {![llength $ends]} {
      error "port_timing: no $kind path for the $group ports"
    }
    foreach end $ends {
      dict lappend slacks $kind [sta::time_sta_ui [$end slack]]
      # the clock pin that captures an input, or that launches an output
      if {$direction eq "in"} {
        set clock_pin [[$end target_clk_path] pin]
      } else {
        set launch [get_cells -of_objects [[lindex [$end points] 0] pin]]
        set clock_pin [get_pins -of_objects $launch -filter "direction == input && name == CLK"]
        if {[llength $clock_pin] != 1} {
          error "port_timing: no clock pin on [get_full_name $launch]"
        }
      }
      set arrival [get_property $clock_pin arrival_max_rise]
      if {$arrival eq "" || abs($arrival) > 1e20} {
        error "port_timing: no clock arrival at [get_full_name $clock_pin]"
      }
      dict set arrivals [get_full_name $clock_pin] $arrival
    }
  }
  set values [dict values $arrivals]
  set early [tcl::mathfunc::min {*}$values]
  set late [tcl::mathfunc::max {*}$values]
  set setup [tcl::mathfunc::min {*}[dict get $slacks max]]
  set hold [tcl::mathfunc::min {*}[dict get $slacks min]]
  puts [format "FIGURE port_%s_%s_%s: %d ports, %d registers, insertion %.1f to %.1f ps, skew %.1f ps, setup slack %.1f ps, hold slack %.1f ps" \
          $group $clock $corner [llength $ports] [dict size $arrivals] $early $late [expr {$late - $early}] $setup $hold]
}
puts "port timing $corner: [expr {[llength $groups] / 4}] port groups reported"
