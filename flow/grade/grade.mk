# Release 1.2: the 1200 MHz speed grade of both levels. The same function as release 1.1 at a compute clock of
# 833 ps, in the outline, pins and latency of the 1.0 GHz block. Its builds have folders of their own, and the
# hardened tile keeps the module name dm_tile, with its grade views in views/1200/.

GRADE_TILE := build/tile_1200
GRADE_TOP := build/top_1200
GRADE_VIEWS := views/1200
GRADE_SDC := sdc/dm_tile_1200.sdc sdc/gokarna_dm_1200.sdc

.PHONY: grade-sdc grade-sdc-check grade-tile-synth grade-tile-place grade-tile-final grade-tile-views \
  grade-tile-handoff grade-tile-signoff

# the grade's constraints, generated from the 1.0 GHz files and committed; grade-sdc-check fails where a
# committed file differs from what the generator gives
# (written on request only, never as a prerequisite, so that no build stage follows the generator's date)
grade-sdc:
	for name in dm_tile gokarna_dm; do flow/grade/grade_sdc.sh sdc/$$name.sdc > sdc/$${name}_1200.sdc || exit 1; done
GRADE_SDC_COMMITTED ?= sdc
grade-sdc-check:
	status=0; for name in dm_tile gokarna_dm; do \
	  flow/grade/grade_sdc.sh sdc/$$name.sdc | cmp -s - $(GRADE_SDC_COMMITTED)/$${name}_1200.sdc \
	    && echo "PASS grade-sdc: $(GRADE_SDC_COMMITTED)/$${name}_1200.sdc" \
	    || { echo "FAIL grade-sdc: $(GRADE_SDC_COMMITTED)/$${name}_1200.sdc differs from flow/grade/grade_sdc.sh sdc/$$name.sdc"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS grade-sdc: both files are as the generator writes them"; \
	else echo "FAIL grade-sdc: regenerate with make grade-sdc"; fi; exit $$status

# the grade's own checks on bad inputs: a stale constraints file, a source without the period line, and an
# abstract with one pin moved, each of which must fail
.PHONY: grade-check-scripts
grade-check-scripts:
	mkdir -p $(CHECKS)/grade/stale
	cp sdc/gokarna_dm_1200.sdc $(CHECKS)/grade/stale/
	sed 's/set_clock_uncertainty -setup 30/set_clock_uncertainty -setup 20/' sdc/dm_tile_1200.sdc > $(CHECKS)/grade/stale/dm_tile_1200.sdc
	$(EXPECT) pass grade-sdc $(CHECKS)/grade/sdc_good.log 'PASS grade-sdc: sdc/dm_tile_1200.sdc' \
	  $(MAKE) --no-print-directory grade-sdc-check
	$(EXPECT) fail grade-sdc-stale $(CHECKS)/grade/sdc_stale.log 'FAIL grade-sdc: .*stale/dm_tile_1200.sdc differs' \
	  $(MAKE) --no-print-directory grade-sdc-check GRADE_SDC_COMMITTED=$(CHECKS)/grade/stale
	sed '/dict get {func 1000 shift 10000}/d' sdc/dm_tile.sdc > $(CHECKS)/grade/no_period.sdc
	$(EXPECT) fail grade-sdc-no-period $(CHECKS)/grade/sdc_no_period.log 'has not exactly one line' \
	  flow/grade/grade_sdc.sh $(CHECKS)/grade/no_period.sdc
	sed '/PIN clk/,/END clk/s/RECT  56.256 0 56.28 0.084/RECT  55.392 0 55.416 0.084/' views/dm_tile.lef > $(CHECKS)/grade/moved_clk.lef
	! cmp -s views/dm_tile.lef $(CHECKS)/grade/moved_clk.lef
	$(EXPECT) pass lef-footprint-grade $(CHECKS)/grade/footprint_good.log 'PASS lef_footprint' \
	  python3 checks/lef_footprint.py views/dm_tile.lef $(GRADE_VIEWS)/dm_tile.lef --macro dm_tile
	$(EXPECT) fail lef-footprint-moved $(CHECKS)/grade/footprint_moved.log 'FAIL lef_footprint: .*moved_clk.lef differs .* in 1 places' \
	  python3 checks/lef_footprint.py views/dm_tile.lef $(CHECKS)/grade/moved_clk.lef --macro dm_tile
	@echo "PASS grade-check-scripts: every case passed or failed as expected"

# the tile: the stages of the 1.0 GHz tile (the pattern rules of the Makefile) in a folder of their own
$(GRADE_TILE)/%: DESIGN = dm_tile
$(GRADE_TILE)/%: SDC = sdc/dm_tile_1200.sdc

$(GRADE_TILE)/synth/netlist.done: $(TILE_RTL) sdc/dm_tile_1200.sdc tools/synth.tcl flow/common/kit.tcl
	mkdir -p $(@D)
	$(call logged,$(SYNTHESIZE) dm_tile sdc/dm_tile_1200.sdc $(@D) $(TILE_RTL),$(@D)/synth.log)
	cp sdc/dm_tile_1200.sdc $(@D)/dm_tile.sdc
	touch $@

# the floorplan of the 1.0 GHz tile with every signal pin where release 1.0's abstract has it
$(GRADE_TILE)/floorplan.odb: flow/tile/floorplan.tcl $(GRADE_TILE)/synth/netlist.done views/dm_tile.lef $(SESSION)
	$(call logged,DESIGN=dm_tile BUILD_DIR=$(GRADE_TILE) SDC_FILE=sdc/dm_tile_1200.sdc NETLIST=$(GRADE_TILE)/synth/dm_tile.v \
	  TILE_PINS_LEF=views/dm_tile.lef $(LAYOUT) $<,$(GRADE_TILE)/floorplan.log)

grade-tile-synth: $(GRADE_TILE)/synth/netlist.done
grade-tile-place: $(GRADE_TILE)/reports/place/summary.rpt
grade-tile-final: $(GRADE_TILE)/final.gds $(GRADE_TILE)/reports/final/timing.done doc/images/dm_tile_1200.png

# the grade tile's abstract and timing views, each corner in a session of its own; the grade's top reads the
# committed copies in views/1200, and sign-off's rebuilt check compares the two
$(GRADE_TILE)/views/dm_tile.lef: $(GRADE_TILE)/views/dm_tile_SS.lib ;
$(GRADE_TILE)/views/dm_tile_%.lib: flow/tile/views.tcl $(GRADE_TILE)/final.odb $(GRADE_TILE)/final.spef sdc/dm_tile_1200.sdc $(SESSION)
	mkdir -p $(@D)
	$(call logged,DESIGN=dm_tile BUILD_DIR=$(GRADE_TILE) SDC_FILE=sdc/dm_tile_1200.sdc CORNER=$* TIMING_VIEWS=1 $(LAYOUT) $<,$(@D)/views_$*.log)
	sed -i '1{/generated-by:/d}' $@ $(if $(filter SS,$*),$(@D)/dm_tile.lef)
GRADE_TILE_VIEWS := $(GRADE_TILE)/views/dm_tile.lef $(GRADE_TILE)/views/dm_tile_SS.lib $(GRADE_TILE)/views/dm_tile_TT.lib \
  $(GRADE_TILE)/views/dm_tile_FF.lib
grade-tile-views: $(GRADE_TILE_VIEWS)
grade-tile-handoff: $(GRADE_TILE_VIEWS)
	mkdir -p $(GRADE_VIEWS)
	cp $^ $(GRADE_VIEWS)/

doc/images/dm_tile_1200.png: flow/tile/image.tcl $(GRADE_TILE)/final.def
	$(call logged,BUILD_DIR=$(GRADE_TILE) STAGE=final $(PICTURE) $<,$(GRADE_TILE)/image_final.log)
	mkdir -p $(@D)
	magick $(GRADE_TILE)/reports/final.png -resize 1000x -colors 32 $@

GRADE_TILE_SIGNOFF_OUT ?= $(GRADE_TILE)/signoff-full
grade-tile-signoff: $(GRADE_TILE)/final.def $(GRADE_TILE)/final.gds
	signoff run signoff/dm_tile_1200.toml -j $(THREADS) $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY)) $(GRADE_SIGNOFF_FLAGS) \
	  --out $(GRADE_TILE_SIGNOFF_OUT) > $(GRADE_TILE_SIGNOFF_OUT).log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|SIGNOFF)' $(GRADE_TILE_SIGNOFF_OUT).log; exit $$status

# the top: release 1.1's sources (the frozen RTL with eco/rtl.patch, as make eco-src applies it) with the
# channel's mend, synthesized at the grade's period with the grade tile's views, and laid out by the stages of
# the 1.0 GHz top
GRADE_SRC := $(GRADE_TOP)/src
GRADE_TOP_RTL := $(patsubst rtl/%,$(GRADE_SRC)/rtl/%,$(TOP_RTL))
GRADE_BENCH := $(GRADE_SRC)/tb/gokarna_dm_ref_pkg.sv $(GRADE_SRC)/tb/gokarna_dm_tb.sv

$(GRADE_SRC)/applied: $(ECO_SRC)/applied chan/rtl.patch chan/bench.patch
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(GRADE_SRC)/
	for patch in chan/rtl.patch chan/bench.patch; do \
	  patch -d $(GRADE_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@
$(GRADE_TOP_RTL) $(GRADE_BENCH): $(GRADE_SRC)/applied ;
.PHONY: grade-src
grade-src: $(GRADE_SRC)/applied

GRADE_TOP_MACRO_LIBS = $(MEMORY_LIB) $(GRADE_VIEWS)/dm_tile_SS.lib
GRADE_TOP_SESSION := flow/common/kit.tcl flow/common/scan.tcl flow/top/load.tcl $(MEMORY_SESSION) $(GRADE_VIEWS)/dm_tile.lef \
  $(GRADE_VIEWS)/dm_tile_SS.lib sdc/gokarna_dm_1200.sdc
grade_top_env = BUILD_DIR=$(GRADE_TOP) TILE_VIEWS=$(GRADE_VIEWS) NETLIST=$(GRADE_TOP)/synth/gokarna_dm.v \
  SDC_FILE=sdc/gokarna_dm_1200.sdc DM_MODE=func

.PHONY: grade-top-synth grade-top-place grade-top-final grade-top-signoff grade-top-views

$(GRADE_TOP)/synth/gokarna_dm.v: $(GRADE_SRC)/applied sdc/gokarna_dm_1200.sdc tools/synth.tcl flow/common/kit.tcl \
  $(GRADE_VIEWS)/dm_tile_SS.lib
	mkdir -p $(@D)
	$(call logged,DM_MODE=func MACRO_LIBS="$(GRADE_TOP_MACRO_LIBS)" $(SYNTHESIZE) gokarna_dm sdc/gokarna_dm_1200.sdc $(@D) $(GRADE_TOP_RTL),$(@D)/synth.log)

$(GRADE_TOP)/floorplan.odb: flow/top/floorplan.tcl $(GRADE_TOP)/synth/gokarna_dm.v $(GRADE_TOP_SESSION)
	mkdir -p $(GRADE_TOP)/reports
	$(call logged,$(grade_top_env) $(LAYOUT) $<,$(GRADE_TOP)/floorplan.log)
$(GRADE_TOP)/pdn.odb: flow/top/pdn.tcl $(GRADE_TOP)/floorplan.odb $(GRADE_TOP_SESSION)
	$(call logged,$(grade_top_env) $(LAYOUT) $<,$(GRADE_TOP)/pdn.log)
$(GRADE_TOP)/scan_swap.odb: flow/top/scan_swap.tcl $(GRADE_TOP)/pdn.odb $(GRADE_TOP_SESSION)
	$(call logged,$(grade_top_env) $(LAYOUT) $<,$(GRADE_TOP)/scan_swap.log)
$(GRADE_TOP)/global_place.odb: flow/top/global_place.tcl $(GRADE_TOP)/scan_swap.odb $(GRADE_TOP_SESSION)
	$(call logged,$(grade_top_env) $(LAYOUT) $<,$(GRADE_TOP)/global_place.log)
$(GRADE_TOP)/place.odb: flow/top/place.tcl $(GRADE_TOP)/global_place.odb $(GRADE_TOP_SESSION)
	$(call logged,$(grade_top_env) $(LAYOUT) $<,$(GRADE_TOP)/place.log)
$(GRADE_TOP)/stitch.odb: flow/top/stitch.tcl $(GRADE_TOP)/place.odb $(GRADE_TILE)/final.def $(GRADE_TOP_SESSION)
	$(call logged,$(grade_top_env) TILE_DEF=$(GRADE_TILE)/final.def $(LAYOUT) $<,$(GRADE_TOP)/stitch.log)
$(GRADE_TOP)/cts.odb: flow/top/cts.tcl $(GRADE_TOP)/stitch.odb $(GRADE_TOP_SESSION) $(GRADE_VIEWS)/dm_tile_FF.lib
	$(call logged,$(grade_top_env) $(LAYOUT) $<,$(GRADE_TOP)/cts.log)
$(GRADE_TOP)/route.odb: flow/top/route.tcl $(GRADE_TOP)/cts.odb $(GRADE_TOP_SESSION) $(GRADE_VIEWS)/dm_tile_FF.lib
	$(call logged,$(grade_top_env) $(LAYOUT) $<,$(GRADE_TOP)/route.log)
$(GRADE_TOP)/eco.odb: flow/top/eco.tcl $(GRADE_TOP)/route.odb $(GRADE_TOP_SESSION) $(GRADE_VIEWS)/dm_tile_FF.lib
	$(call logged,$(grade_top_env) $(LAYOUT) $<,$(GRADE_TOP)/eco.log)
$(GRADE_TOP)/final.odb: flow/top/finish.tcl $(GRADE_TOP)/eco.odb $(GRADE_TILE)/final.gds $(GRADE_TOP_SESSION)
	$(call logged,$(grade_top_env) TILE_GDS=$(GRADE_TILE)/final.gds $(LAYOUT) $<,$(GRADE_TOP)/finish.log)
$(GRADE_TOP)/route.spef: $(GRADE_TOP)/route.odb ;
$(GRADE_TOP)/eco.spef: $(GRADE_TOP)/eco.odb ;
$(GRADE_TOP)/final.def $(GRADE_TOP)/final.gds $(GRADE_TOP)/final.spef: $(GRADE_TOP)/final.odb ;
$(GRADE_TOP)/%.def: $(GRADE_TOP)/%.odb ;

$(GRADE_TOP)/reports/%/timing.done: flow/top/report.tcl $(GRADE_TOP)/%.spef $(GRADE_TOP_SESSION)
	for scene in func:SS func:FF shift:SS shift:FF; do \
	  mode=$${scene%:*}; corner=$${scene#*:}; \
	  $(call logged,$(grade_top_env) STAGE=$* DM_MODE=$$mode CORNER=$$corner $(LAYOUT) $<,$(GRADE_TOP)/report_$*_$${mode}_$$corner.log); \
	done; touch $@
$(GRADE_TOP)/reports/%/summary.rpt: flow/top/report.tcl $(GRADE_TOP)/%.odb $(GRADE_TOP_SESSION)
	$(call logged,$(grade_top_env) STAGE=$* $(LAYOUT) $<,$(GRADE_TOP)/report_$*.log)
$(GRADE_TOP)/reports/%.png: flow/top/image.tcl $(GRADE_TOP)/%.def flow/top/load.tcl
	$(call logged,$(grade_top_env) STAGE=$* $(PICTURE) $<,$(GRADE_TOP)/image_$*.log)
doc/images/gokarna_dm_1200.png: $(GRADE_TOP)/reports/final.png
	mkdir -p $(@D)
	magick $< -resize 1200x -colors 32 $@

grade-top-synth: $(GRADE_TOP)/synth/gokarna_dm.v
grade-top-place: $(GRADE_TOP)/reports/place/summary.rpt $(GRADE_TOP)/reports/place.png
grade-top-final: $(GRADE_TOP)/final.gds $(GRADE_TOP)/reports/final/timing.done doc/images/gokarna_dm_1200.png

GRADE_TOP_SIGNOFF_OUT ?= $(GRADE_TOP)/signoff-full
grade-top-signoff: $(GRADE_TOP)/final.def $(GRADE_TOP)/final.gds
	signoff run signoff/gokarna_dm_1200.toml -j $(THREADS) $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY)) $(GRADE_SIGNOFF_FLAGS) \
	  --out $(GRADE_TOP_SIGNOFF_OUT) > $(GRADE_TOP_SIGNOFF_OUT).log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|SIGNOFF)' $(GRADE_TOP_SIGNOFF_OUT).log; exit $$status

# the grade top's views for chip integration, each corner in a session of its own
$(GRADE_TOP)/views/gokarna_dm.lef: $(GRADE_TOP)/views/gokarna_dm_SS.lib ;
$(GRADE_TOP)/views/gokarna_dm_%.lib: flow/top/views.tcl $(GRADE_TOP)/final.odb $(GRADE_TOP)/final.spef $(GRADE_TOP_SESSION)
	mkdir -p $(@D)
	$(call logged,$(grade_top_env) CORNER=$* TIMING_VIEWS=1 $(LAYOUT) $<,$(@D)/views_$*.log)
	sed -i '1{/generated-by:/d}' $@ $(if $(filter SS,$*),$(@D)/gokarna_dm.lef)
grade-top-views: $(GRADE_TOP)/views/gokarna_dm.lef $(GRADE_TOP)/views/gokarna_dm_SS.lib \
  $(GRADE_TOP)/views/gokarna_dm_TT.lib $(GRADE_TOP)/views/gokarna_dm_FF.lib

# the project's checks on the grade
.PHONY: grade-tile-checks grade-tile-scan-flush grade-tile-equiv grade-top-chains grade-vt grade-checks grade-signoff \
  grade-release

# gating share, Vt mix and chains of the placed grade tile, its chains flushed at 100 MHz, and its netlist after
# global placement proved equal to the RTL
GRADE_TILE_CHECKS := $(GRADE_TILE)/checks
GRADE_TILE_EQUIV := $(GRADE_TILE)/equiv
$(GRADE_TILE)/place.def: $(GRADE_TILE)/place.odb ;
$(GRADE_TILE_CHECKS)/place.v: checks/write_netlist.tcl $(GRADE_TILE)/place.odb
	mkdir -p $(@D)
	$(call logged,BUILD_DIR=$(GRADE_TILE) STAGE=place NETLIST_OUT=$@ $(LAYOUT) $<,$(GRADE_TILE_CHECKS)/write_netlist.log)
grade-tile-checks: $(GRADE_TILE_CHECKS)/place.v $(GRADE_TILE)/place.def
	python3 checks/gating.py $(GRADE_TILE_CHECKS)/place.v --liberty $(KIT_SS_LIBS)
	python3 checks/vt_mix.py $(GRADE_TILE)/place.def
	python3 checks/chains.py $(GRADE_TILE)/place.def --liberty $(KIT_SS_LIBS) --chains 2
grade-tile-scan-flush: $(GRADE_TILE_CHECKS)/place.v
	python3 checks/scan_flush.py $< --liberty $(KIT_SS_LIBS) --work $(GRADE_TILE)/scan_flush --clock clk --chains 2 \
	  --jobs $(THREADS)
$(GRADE_TILE_EQUIV)/global_place.v: checks/write_netlist.tcl $(GRADE_TILE)/global_place.odb
	mkdir -p $(@D)
	$(call logged,BUILD_DIR=$(GRADE_TILE) STAGE=global_place DROP_PORTS=scan_out NETLIST_OUT=$@ $(LAYOUT) $<,$(GRADE_TILE_EQUIV)/write_netlist.log)
$(GRADE_TILE_EQUIV)/verdict.txt: $(GRADE_TILE_EQUIV)/global_place.v $(GRADE_TILE)/synth/netlist.done $(TILE_RTL) \
  sdc/dm_tile_1200.sdc tools/equiv.sh tools/equiv_stages.tcl tools/equiv_dm_tile.yaml
	$(EQUIV_PROVE) $(GRADE_TILE_EQUIV) dm_tile sdc/dm_tile_1200.sdc $< $(GRADE_TILE)/synth/dm_tile.v $(TILE_RTL) > $@.log 2>&1; \
	  status=$$?; cat $@.log; test $$status -eq 0 && mv $@.log $@
grade-tile-equiv: $(GRADE_TILE_EQUIV)/verdict.txt

# the sixteen chains of the routed grade top through the grade tile's own, and the Vt mix of the top alone and
# of the whole block with the eight tiles
grade-top-chains: $(GRADE_TOP)/final.def $(GRADE_TILE)/final.def
	python3 checks/chains.py $(GRADE_TOP)/final.def --liberty $(KIT_SS_LIBS) \
	  $(MEMORY_LIB) --chains 16 --block dm_tile=$(GRADE_TILE)/final.def
grade-vt: $(GRADE_TOP)/final.def $(GRADE_TILE)/final.def
	python3 checks/vt_mix.py $(GRADE_TILE)/final.def
	python3 checks/vt_mix.py $(GRADE_TOP)/final.def
	python3 checks/vt_mix.py $(GRADE_TOP)/final.def --block dm_tile=$(GRADE_TILE)/final.def

# the checks of the top on the grade's layout, constraints, tile, bench period and RTL
GRADE_CHECKS = CHECK_TOP=$(GRADE_TOP) CHECK_SDC=sdc/gokarna_dm_1200.sdc TILE_FINAL=$(GRADE_TILE)/final \
  TILE_VIEWS=$(GRADE_VIEWS) FLAT=$(GRADE_TOP)/flat POWER=$(GRADE_TOP)/power POWER_PERIOD=0.833 \
  CROSSINGS=$(GRADE_TOP)/crossings PORTS=$(GRADE_TOP)/ports RESET_X=$(GRADE_TOP)/reset_x \
  RESET_X_RTL="$(patsubst rtl/%,$(GRADE_SRC)/rtl/%,$(DESIGN_RTL))" BENCH="$(GRADE_BENCH)"
grade-checks: $(GRADE_SRC)/applied
	$(MAKE) grade-sdc-check
	$(MAKE) grade-tile-checks grade-tile-scan-flush grade-tile-equiv
	$(MAKE) grade-top-chains grade-vt
	$(MAKE) check-floorplan clock-crossings port-timing flat-timing reset-x $(GRADE_CHECKS)
	$(MAKE) power-ratios shift-power $(GRADE_CHECKS)

# the grade's abstracts have the footprint and pins of release 1.0's: the tile's against the committed 1.0 view,
# the top's against the 1.0 top's abstract
.PHONY: grade-footprint grade-handoff
grade-footprint: $(GRADE_TILE)/views/dm_tile.lef $(GRADE_TOP)/views/gokarna_dm.lef $(TOP)/views/gokarna_dm.lef
	python3 checks/lef_footprint.py views/dm_tile.lef $(GRADE_TILE)/views/dm_tile.lef --macro dm_tile
	python3 checks/lef_footprint.py views/dm_tile.lef $(GRADE_VIEWS)/dm_tile.lef --macro dm_tile
	python3 checks/lef_footprint.py $(TOP)/views/gokarna_dm.lef $(GRADE_TOP)/views/gokarna_dm.lef --macro gokarna_dm

# both levels of the grade from RTL to GDS, the tile's views, both whole sign-offs, the project's checks and the
# footprint; GRADE_SIGNOFF_FLAGS=--record renews the grade's rows of runs/signoff.csv
grade-signoff:
	$(MAKE) grade-tile-final
	$(MAKE) grade-tile-views grade-tile-handoff
	$(MAKE) grade-tile-signoff
	$(MAKE) grade-top-final
	$(MAKE) grade-top-signoff
	$(MAKE) grade-checks
	$(MAKE) grade-top-views top-views
	$(MAKE) grade-footprint

grade-release:
	$(MAKE) grade-tile-signoff GRADE_SIGNOFF_FLAGS=--release GRADE_TILE_SIGNOFF_OUT=$(GRADE_TILE)/signoff-release
	$(MAKE) grade-top-signoff GRADE_SIGNOFF_FLAGS=--release GRADE_TOP_SIGNOFF_OUT=$(GRADE_TOP)/signoff-release

# hand-off views of the grade under build/handoff-1.2, as make handoff writes those of 1.0 and 1.1: GDS, abstract,
# timing views at SS, TT and FF, the routed netlist, and the extraction and constraints that sign-off read
GRADE_HANDOFF := build/handoff-1.2
GRADE_TILE_HANDOFF := $(GRADE_TILE)/final.gds $(GRADE_TOP)/flat/dm_tile.v $(GRADE_VIEWS)/dm_tile.lef sdc/dm_tile_1200.sdc
GRADE_TOP_HANDOFF := $(GRADE_TOP)/final.gds $(GRADE_TOP)/flat/gokarna_dm.v $(GRADE_TOP)/views/gokarna_dm.lef \
  sdc/gokarna_dm_1200.sdc
grade-handoff: grade-top-views $(call handoff_signoff,$(GRADE_TILE_SIGNOFF_OUT)) $(call handoff_signoff,$(GRADE_TOP_SIGNOFF_OUT))
	$(MAKE) $(GRADE_TOP)/flat/gokarna_dm.v $(GRADE_TOP)/flat/dm_tile.v $(GRADE_CHECKS)
	rm -rf $(GRADE_HANDOFF)
	$(call handoff_copy,$(GRADE_TILE_SIGNOFF_OUT),$(GRADE_HANDOFF)/dm_tile,$(GRADE_TILE_HANDOFF))
	cp $(GRADE_VIEWS)/dm_tile_*.lib $(GRADE_HANDOFF)/dm_tile/lib/
	$(call handoff_copy,$(GRADE_TOP_SIGNOFF_OUT),$(GRADE_HANDOFF)/gokarna_dm,$(GRADE_TOP_HANDOFF))
	cp $(GRADE_TOP)/views/gokarna_dm_*.lib $(GRADE_HANDOFF)/gokarna_dm/lib/
	cd $(GRADE_HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $$(wc -l < $(GRADE_HANDOFF)/SHA256SUMS) files of release 1.2 in $(GRADE_HANDOFF)"

# the starting point of the grade: release 1.0's placed and routed layouts of both levels timed at SS under the
# grade's constraints, each level on copies of its databases (and the top on release 1.0's tile views)
GRADE_BASE := build/grade_baseline
.PHONY: grade-baseline
grade-baseline: $(TILE)/place.odb $(TILE)/final.odb $(TILE)/final.spef $(TOP)/place.odb $(TOP)/final.odb $(TOP)/final.spef
	rm -rf $(GRADE_BASE)
	mkdir -p $(GRADE_BASE)/tile $(GRADE_BASE)/top
	cp $(TILE)/place.odb $(TILE)/final.odb $(TILE)/final.spef $(GRADE_BASE)/tile/
	cp $(TOP)/place.odb $(TOP)/final.odb $(TOP)/final.spef $(GRADE_BASE)/top/
	for stage in place final; do \
	  $(call logged,DESIGN=dm_tile BUILD_DIR=$(GRADE_BASE)/tile SDC_FILE=sdc/dm_tile_1200.sdc STAGE=$$stage DM_MODE=func \
	    CORNER=SS $(LAYOUT) flow/tile/report.tcl,$(GRADE_BASE)/tile/report_$$stage.log); \
	  $(call logged,BUILD_DIR=$(GRADE_BASE)/top TILE_VIEWS=$(TILE_VIEWS) SDC_FILE=sdc/gokarna_dm_1200.sdc STAGE=$$stage \
	    DM_MODE=func CORNER=SS $(LAYOUT) flow/top/report.tcl,$(GRADE_BASE)/top/report_$$stage.log); \
	done
	grep -H 'worst slack max\|tns max' $(GRADE_BASE)/*/reports/place/summary.rpt $(GRADE_BASE)/*/reports/final/func_SS/summary.rpt
