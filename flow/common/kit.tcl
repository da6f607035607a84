if {[info exists ::env(PLATFORM_DIR)]} {
  set kit_dir $::env(PLATFORM_DIR)
} else {
  set kit_dir $::env(FLOW_HOME)/platforms/asap7
}

# LVT first: it gives the flops and the clock buffers, SLVT serves the critical paths. The power-recovered
# build names RVT first (KIT_VTS), so that only paths that need the faster flavours get them.
set kit_vts [expr {[info exists ::env(KIT_VTS)] ? $::env(KIT_VTS) : {LVT SLVT}}]
set kit_vt_tags [lmap vt $kit_vts {dict get {RVT R LVT L SLVT SL} $vt}]
set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_cell_lefs [lmap tag $kit_vt_tags {file join $kit_dir lef asap7sc7p5t_28_${tag}_1x_220121a.lef}]
set kit_rc_file $kit_dir/setRC.tcl
set kit_site asap7sc7p5t
set kit_tap_cell TAPCELL_ASAP7_75t_L

# The xp cells have pins that crowd M1, and the kit's own flow bars them for routing. DFFHQx4, DFFLQx4 and
# DFFASRHQN have no scan twin, so every flop must map to a DFFHQN for the swap to SDFH. Scan flops come from
# the swap alone, and no latch is inferred (the lockup latches are instantiated).
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* SDF* DHL*}

proc kit_libs {corner} {
  global kit_dir kit_vts
  set files {}
  foreach vt $kit_vts {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    lappend files $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}
