set mode func
if {[info exists ::DM_MODE]} {
  set mode $::DM_MODE
} elseif {[info exists ::env(DM_MODE)]} {
  set mode $::env(DM_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "gokarna_dm.sdc: unknown mode $mode"
}

# clk, compute
set clk_period [dict get {func 1000 shift 10000} $mode]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# hclk, fabric
set hclk_period [dict get {func 2000 shift 10000} $mode]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# test mode
if {$mode eq "func"} {
  # scan_en is held low in functional operation: the scan flops take D and every clock gate follows its enable
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en is held high for the whole shift: the scan flops take SI and every clock gate is open
  set_case_analysis 1 [get_ports scan_en]
}

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM has a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# port drivers and loads
set index_inputs [get_ports {in_valid in_index[*]}]
set results [get_ports {out_valid out_labels[*] out_cand[*] out_none}]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
# timing views are written without the port drivers, which would otherwise be counted into every arc
if {!([info exists ::env(TIMING_VIEWS)] && $::env(TIMING_VIEWS))} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_inputs]
set_load 10 [all_outputs]
if {$mode eq "func"} {
  set_load 4 [concat $index_inputs $results]
}

# budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_hclk [at_mean_arrival hclk]

if {$mode eq "func"} {
  # index port, from the framer at the west edge
  set_input_delay {*}$at_clk -max 450 $index_inputs
  set_input_delay {*}$at_clk -min 0 $index_inputs

  # result port, to the encoder at the east edge
  set_output_delay {*}$at_clk -max 400 $results
  set_output_delay {*}$at_clk -min 0 $results

  # AHB-Lite slave
  set_input_delay {*}$at_hclk -max 1000 $ahb_inputs
  set_input_delay {*}$at_hclk -min 0 $ahb_inputs
  set_output_delay {*}$at_hclk -max 1000 $ahb_outputs
  set_output_delay {*}$at_hclk -min 0 $ahb_outputs

  # The scan ports have no budget in functional operation. scan_out keeps a hold check at the clock edge and is
  # bounded at one clk period.
  set_output_delay {*}$at_clk 0 $scan_outputs
  set_max_delay $clk_period -to $scan_outputs

  # scan_in is taken as asynchronous in this mode, with no input delay. It reaches only SI pins and the lockup
  # latch in front of its tile chain, and chain 0 enters the hclk flops. With scan_en low every SI is
  # deselected, so no register takes scan_in. Its paths are bounded at one clk period, which covers the
  # crossing into hclk, and carry no hold check; they are timed with their budget in shift mode.
  # flow/check_floorplan.py traces every scan_in and fails on any other load.
  set_max_delay -ignore_clock_latency $clk_period -from $scan_inputs
  set_false_path -hold -from $scan_inputs

  # The stitch ends the hclk segment of a chain with a lockup latch on hclk, whose Q feeds the SI pin of the
  # next flop, a clk flop. The two clocks are unrelated in this mode and scan_en low deselects that SI, so the
  # path is bounded at one clk period with no hold check, as scan_in is. Paths from the lockup to any other pin
  # stay timed. Shift mode times it in full, since the tester gives both clocks.
  set hclk_lockups [all_registers -level_sensitive -clock hclk]
  if {[llength $hclk_lockups]} {
    set clk_scan_inputs [get_pins -of_objects [all_registers -edge_triggered -clock clk] -filter "name == SI"]
    set_max_delay -ignore_clock_latency $clk_period -from $hclk_lockups -to $clk_scan_inputs
    set_false_path -hold -from $hclk_lockups -to $clk_scan_inputs
  }
} else {
  # scan chains, from and to the tester
  set_input_delay {*}$at_clk -max 3000 $scan_inputs
  set_input_delay {*}$at_clk -min 0 $scan_inputs
  set_output_delay {*}$at_clk -max 3000 $scan_outputs
  set_output_delay {*}$at_clk -min 0 $scan_outputs

  # The tester holds the functional ports still during the shift, so they have no budget in this mode. They keep
  # a hold check at their clock's edge and are bounded at one shift period.
  set_input_delay {*}$at_clk 0 $index_inputs
  set_output_delay {*}$at_clk 0 $results
  set_input_delay {*}$at_hclk 0 $ahb_inputs
  set_output_delay {*}$at_hclk 0 $ahb_outputs
  set_max_delay $clk_period -from $index_inputs
  set_max_delay $clk_period -to $results
  set_max_delay $hclk_period -from $ahb_inputs
  set_max_delay $hclk_period -to $ahb_outputs
}

# resets
set rst_first [get_pins -of_objects [get_cells u_rst_sync.meta*] -filter "direction == input && name == D"]
set hrst_first [get_pins -of_objects [get_cells u_hrst_sync.meta*] -filter "direction == input && name == D"]
set_input_delay {*}$at_clk 0 [get_ports rst_n]
set_input_delay {*}$at_hclk 0 [get_ports hresetn]

# rst_n and hresetn are asynchronous at the pins and enter only the first stage of their own dm_sync. Their paths
# are bounded at one clk period and carry no hold check.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n] -to $rst_first
set_false_path -hold -from [get_ports rst_n] -to $rst_first
set_max_delay -ignore_clock_latency $clk_period -from [get_ports hresetn] -to $hrst_first
set_false_path -hold -from [get_ports hresetn] -to $hrst_first

# crossings between clk and hclk
set to_compute [get_pins -of_objects [get_cells u_feeder.u_*_sync.meta*] -filter "direction == input && name == D"]
set to_fabric [get_pins -of_objects [get_cells u_link.u_*_sync.meta*] -filter "direction == input && name == D"]
set holding [get_cells u_link.hold_*]
set result [get_cells u_feeder.result_*]

# The handshake levels req, crst_seen and flush (fabric to compute), ack, crst and flushed (compute to fabric) each
# enter the first stage of a dm_sync, which waits out metastability. Bounded at one clk period, they reach the
# second stage within the cycle after they change, and hold does not apply between unrelated clocks.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks hclk] -to $to_compute
set_false_path -hold -from [get_clocks hclk] -to $to_compute
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to $to_fabric
set_false_path -hold -from [get_clocks clk] -to $to_fabric

# The holding register (u_link hold_*) is written only while req is low and stays still while it is high. The
# compute domain copies it once, at least two clk edges after req rises, so a bound of one clk period has it
# settled long before, and hold does not apply.
set_max_delay -ignore_clock_latency $clk_period -from $holding -to [get_clocks clk]
set_false_path -hold -from $holding -to [get_clocks clk]

# The result register (u_feeder result_*) is written a cycle before ack rises and stays still until req falls.
# The fabric takes it only after its synchronized ack, so it settles long before, under the same bound.
set_max_delay -ignore_clock_latency $clk_period -from $result -to [get_clocks hclk]
set_false_path -hold -from $result -to [get_clocks hclk]
