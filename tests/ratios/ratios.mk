# the benches at other clock ratios: release 1.1 and the grade's sources (release 1.1's with the channel's
# mend) at six clk/hclk pairs, release 1.0 at two and the tile at three compute periods, every run side by side

RATIOS := build/ratios
RATIOS_ECO_CLOCKS := 0.833/2.0,0.9/2.0,1.25/2.0,1.0/1.7,1.0/3.1,1.0/2.0
RATIOS_1V0_CLOCKS := 0.833/2.0,1.0/2.0
RATIOS_TILE_CLOCKS := 0.833,0.9,1.25
ratios_run = python3 tests/ratios/clock_ratios.py --simulate "$(call SIMULATE_CACHED,$(RATIOS)/cache)" \
  --jobs $(THREADS) --latency gokarna_dm_tb=49

.PHONY: clock-ratios clock-ratios-faults clock-ratios-2to1

clock-ratios: $(ECO_SRC)/applied grade-src tests/ratios/clock_ratios.py
	$(ratios_run) --out $(RATIOS) --set 1.1 design.json $(ECO_SRC) $(RATIOS_ECO_CLOCKS) \
	  --set 1.2 design.json $(GRADE_SRC) $(RATIOS_ECO_CLOCKS) \
	  --set 1.0 design.json . $(RATIOS_1V0_CLOCKS) --set tile designs/dm_tile.json . $(RATIOS_TILE_CLOCKS)

# faulty copies of release 1.1, each from one patch in tests/ratios
RATIOS_FAULTS := $(RATIOS)/faults
RATIOS_RTL_FAULTS := hold_late ack_pulse held_error
ratios_sources = $(foreach name,$(1),$(RATIOS_FAULTS)/$(name)/src/applied)
ratios_fault = $(ratios_run) --out $(RATIOS_FAULTS)/$(1) --set 1.1 design.json $(RATIOS_FAULTS)/$(1)/src \
  $(RATIOS_ECO_CLOCKS)

$(RATIOS_FAULTS)/%/src/applied: tests/ratios/%.patch $(ECO_SRC)/applied
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(@D)/
	patch -d $(@D) -p1 --forward --no-backup-if-mismatch < $<
	touch $@

clock-ratios-faults: $(call ratios_sources,hclk_tied $(RATIOS_RTL_FAULTS)) tests/ratios/clock_ratios.py
	$(EXPECT) fail ratios-hclk-tied $(RATIOS_FAULTS)/hclk_tied.log \
	  "hclk period 2.000 ns at the design's pins, asked 3.1 ns" $(call ratios_fault,hclk_tied)
	$(EXPECT) fail ratios-hold-late $(RATIOS_FAULTS)/hold_late.log \
	  'check failed in [a-z_]+: (read of [0-9a-f]+ returned|NOVALID read)' $(call ratios_fault,hold_late)
	$(EXPECT) fail ratios-ack-pulse $(RATIOS_FAULTS)/ack_pulse.log \
	  'check failed in [a-z_]+: (transfer to [0-9a-f]+ hangs|register 00[8c] never reached)' $(call ratios_fault,ack_pulse)
	$(EXPECT) fail ratios-held-error $(RATIOS_FAULTS)/held_error.log \
	  'check failed in creset: held (library|NOVALID) (read|clear): no point with OKAY at h3' $(call ratios_fault,held_error)
	@echo "PASS clock-ratios-faults: every faulty copy failed as expected"

# The RTL faults under the bench of release 1.1 as released, which drew hclk at exactly twice the compute
# period, in its thirteen runs at 1.0 ns. Each fault is reported with the runs that catch it, if any.
RATIOS_2TO1 := $(RATIOS)/2to1
RATIOS_RELEASE := 471af45

clock-ratios-2to1: $(ECO_SRC)/applied $(call ratios_sources,$(RATIOS_RTL_FAULTS)) tests/ratios/clock_ratios.py
	rm -rf $(RATIOS_2TO1)
	mkdir -p $(RATIOS_2TO1)/bench/tb $(RATIOS_2TO1)/good
	git show $(RATIOS_RELEASE):tb/gokarna_dm_ref_pkg.sv > $(RATIOS_2TO1)/bench/tb/gokarna_dm_ref_pkg.sv
	git show $(RATIOS_RELEASE):tb/gokarna_dm_tb.sv > $(RATIOS_2TO1)/bench/tb/gokarna_dm_tb.sv
	git show $(RATIOS_RELEASE):eco/bench.patch | patch -d $(RATIOS_2TO1)/bench -p1 --forward --no-backup-if-mismatch
	cp -r $(ECO_SRC)/rtl $(RATIOS_2TO1)/bench/tb $(RATIOS_2TO1)/good/
	for name in $(RATIOS_RTL_FAULTS); do \
	  mkdir -p $(RATIOS_2TO1)/$$name || exit 1; \
	  cp -r $(RATIOS_FAULTS)/$$name/src/rtl $(RATIOS_2TO1)/bench/tb $(RATIOS_2TO1)/$$name/ || exit 1; \
	done
	$(ratios_run) --name clock-ratios-2to1 --out $(RATIOS_2TO1)/runs --more-runs +test=rstdet \
	  --set 1.1 design.json $(RATIOS_2TO1)/good 1.0 \
	  $(foreach name,$(RATIOS_RTL_FAULTS),--fault $(name) design.json $(RATIOS_2TO1)/$(name) 1.0)
