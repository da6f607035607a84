# Release 1.3: the 1.0 GHz block with its full-load power recovered. The function, clocks, outline, pins and
# latency of release 1.1; RVT named first, smaller clock-tree cells, spare slack given back for power, and the
# library memories' clocks gated (lp/rtl.patch). Its builds have folders of their own, and the hardened tile
# keeps the module name dm_tile, with its views in views/lp/.

LP_TILE := build/tile_lp
LP_TOP := build/top_lp
LP_VIEWS := views/lp

# the settings that differ from release 1.1's flow
LP_VTS := RVT LVT SLVT
LP_CTS_LEAF_MASTER := BUFx4_ASAP7_75t_R
LP_CTS_GATE_VT := R
LP_RECOVER_POWER := 100

$(LP_TILE)/%: DESIGN = dm_tile
$(LP_TILE)/%: SDC = sdc/dm_tile.sdc
$(LP_TILE)/%: export KIT_VTS = $(LP_VTS)
$(LP_TILE)/%: export CTS_LEAF_MASTER = $(LP_CTS_LEAF_MASTER)
$(LP_TILE)/%: export CTS_GATE_VT = $(LP_CTS_GATE_VT)
$(LP_TILE)/%: export RECOVER_POWER = $(LP_RECOVER_POWER)

.PHONY: lp-tile-synth lp-tile-place lp-tile-cts lp-tile-final lp-tile-views lp-tile-handoff lp-tile-signoff

$(LP_TILE)/synth/netlist.done: $(TILE_RTL) sdc/dm_tile.sdc tools/synth.tcl flow/common/kit.tcl
	mkdir -p $(@D)
	$(call logged,$(SYNTHESIZE) dm_tile sdc/dm_tile.sdc $(@D) $(TILE_RTL),$(@D)/synth.log)
	cp sdc/dm_tile.sdc $(@D)/dm_tile.sdc
	touch $@

# the floorplan of the 1.0 GHz tile with every signal pin where release 1.0's abstract has it
$(LP_TILE)/floorplan.odb: flow/tile/floorplan.tcl $(LP_TILE)/synth/netlist.done views/dm_tile.lef $(SESSION)
	$(call logged,DESIGN=dm_tile BUILD_DIR=$(LP_TILE) SDC_FILE=sdc/dm_tile.sdc NETLIST=$(LP_TILE)/synth/dm_tile.v \
	  TILE_PINS_LEF=views/dm_tile.lef $(LAYOUT) $<,$(LP_TILE)/floorplan.log)

lp-tile-synth: $(LP_TILE)/synth/netlist.done
lp-tile-place: $(LP_TILE)/reports/place/summary.rpt
lp-tile-cts: $(LP_TILE)/cts.odb
lp-tile-final: $(LP_TILE)/final.gds $(LP_TILE)/reports/final/timing.done doc/images/dm_tile_lp.png

$(LP_TILE)/views/dm_tile.lef: $(LP_TILE)/views/dm_tile_SS.lib ;
$(LP_TILE)/views/dm_tile_%.lib: flow/tile/views.tcl $(LP_TILE)/final.odb $(LP_TILE)/final.spef sdc/dm_tile.sdc $(SESSION)
	mkdir -p $(@D)
	$(call logged,DESIGN=dm_tile BUILD_DIR=$(LP_TILE) SDC_FILE=sdc/dm_tile.sdc CORNER=$* TIMING_VIEWS=1 $(LAYOUT) $<,$(@D)/views_$*.log)
	sed -i '1{/generated-by:/d}' $@ $(if $(filter SS,$*),$(@D)/dm_tile.lef)
LP_TILE_VIEWS := $(LP_TILE)/views/dm_tile.lef $(LP_TILE)/views/dm_tile_SS.lib $(LP_TILE)/views/dm_tile_TT.lib \
  $(LP_TILE)/views/dm_tile_FF.lib
lp-tile-views: $(LP_TILE_VIEWS)
lp-tile-handoff: $(LP_TILE_VIEWS)
	mkdir -p $(LP_VIEWS)
	cp $^ $(LP_VIEWS)/

doc/images/dm_tile_lp.png: flow/tile/image.tcl $(LP_TILE)/final.def
	$(call logged,KIT_VTS="$(LP_VTS)" BUILD_DIR=$(LP_TILE) STAGE=final $(PICTURE) $<,$(LP_TILE)/image_final.log)
	mkdir -p $(@D)
	magick $(LP_TILE)/reports/final.png -resize 1000x -colors 32 $@

LP_TILE_SIGNOFF_OUT ?= $(LP_TILE)/signoff-full
lp-tile-signoff: $(LP_TILE)/final.def $(LP_TILE)/final.gds
	signoff run signoff/dm_tile_lp.toml -j $(THREADS) $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY)) $(LP_SIGNOFF_FLAGS) \
	  --out $(LP_TILE_SIGNOFF_OUT) > $(LP_TILE_SIGNOFF_OUT).log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|SIGNOFF)' $(LP_TILE_SIGNOFF_OUT).log; exit $$status

# the top: release 1.1's sources with lp/rtl.patch, synthesized at 1.0 ns with the power-recovered tile's
# views, and laid out by the stages of the 1.0 GHz top
LP_SRC := $(LP_TOP)/src
LP_PATCHES := lp/rtl.patch
LP_TOP_RTL := $(patsubst rtl/%,$(LP_SRC)/rtl/%,$(TOP_RTL))
LP_BENCH := $(LP_SRC)/tb/gokarna_dm_ref_pkg.sv $(LP_SRC)/tb/gokarna_dm_tb.sv
LP_TOP_MACRO_LIBS = $(MEMORY_LIB) $(LP_VIEWS)/dm_tile_SS.lib
LP_TOP_SESSION := flow/common/kit.tcl flow/common/scan.tcl flow/top/load.tcl $(MEMORY_SESSION) $(LP_VIEWS)/dm_tile.lef \
  $(LP_VIEWS)/dm_tile_SS.lib sdc/gokarna_dm.sdc
lp_top_env = BUILD_DIR=$(LP_TOP) TILE_VIEWS=$(LP_VIEWS) NETLIST=$(LP_TOP)/synth/gokarna_dm.v \
  SDC_FILE=sdc/gokarna_dm.sdc DM_MODE=func

$(LP_SRC)/applied: $(LP_PATCHES) $(ECO_SRC)/applied
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(LP_SRC)/
	for patch in $(LP_PATCHES); do \
	  patch -d $(LP_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@
$(LP_TOP_RTL) $(LP_BENCH): $(LP_SRC)/applied ;
lp-src: $(LP_SRC)/applied


.PHONY: lp-src lp-top-synth lp-top-place lp-top-final lp-top-signoff lp-top-views

$(LP_TOP)/synth/gokarna_dm.v: $(LP_SRC)/applied sdc/gokarna_dm.sdc tools/synth.tcl flow/common/kit.tcl \
  $(LP_VIEWS)/dm_tile_SS.lib
	mkdir -p $(@D)
	$(call logged,DM_MODE=func MACRO_LIBS="$(LP_TOP_MACRO_LIBS)" $(SYNTHESIZE) gokarna_dm sdc/gokarna_dm.sdc $(@D) $(LP_TOP_RTL),$(@D)/synth.log)

$(LP_TOP)/floorplan.odb: flow/top/floorplan.tcl $(LP_TOP)/synth/gokarna_dm.v $(LP_TOP_SESSION)
	mkdir -p $(LP_TOP)/reports
	$(call logged,$(lp_top_env) $(LAYOUT) $<,$(LP_TOP)/floorplan.log)
$(LP_TOP)/pdn.odb: flow/top/pdn.tcl $(LP_TOP)/floorplan.odb $(LP_TOP_SESSION)
	$(call logged,$(lp_top_env) $(LAYOUT) $<,$(LP_TOP)/pdn.log)
$(LP_TOP)/scan_swap.odb: flow/top/scan_swap.tcl $(LP_TOP)/pdn.odb $(LP_TOP_SESSION)
	$(call logged,$(lp_top_env) $(LAYOUT) $<,$(LP_TOP)/scan_swap.log)
$(LP_TOP)/global_place.odb: flow/top/global_place.tcl $(LP_TOP)/scan_swap.odb $(LP_TOP_SESSION)
	$(call logged,$(lp_top_env) $(LAYOUT) $<,$(LP_TOP)/global_place.log)
$(LP_TOP)/place.odb: flow/top/place.tcl $(LP_TOP)/global_place.odb $(LP_TOP_SESSION)
	$(call logged,$(lp_top_env) $(LAYOUT) $<,$(LP_TOP)/place.log)
$(LP_TOP)/stitch.odb: flow/top/stitch.tcl $(LP_TOP)/place.odb $(LP_TILE)/final.def $(LP_TOP_SESSION)
	$(call logged,$(lp_top_env) TILE_DEF=$(LP_TILE)/final.def $(LAYOUT) $<,$(LP_TOP)/stitch.log)
$(LP_TOP)/cts.odb: flow/top/cts.tcl $(LP_TOP)/stitch.odb $(LP_TOP_SESSION) $(LP_VIEWS)/dm_tile_FF.lib
	$(call logged,$(lp_top_env) $(LAYOUT) $<,$(LP_TOP)/cts.log)
$(LP_TOP)/route.odb: flow/top/route.tcl $(LP_TOP)/cts.odb $(LP_TOP_SESSION) $(LP_VIEWS)/dm_tile_FF.lib
	$(call logged,$(lp_top_env) $(LAYOUT) $<,$(LP_TOP)/route.log)
$(LP_TOP)/eco.odb: flow/top/eco.tcl $(LP_TOP)/route.odb $(LP_TOP_SESSION) $(LP_VIEWS)/dm_tile_FF.lib
	$(call logged,$(lp_top_env) $(LAYOUT) $<,$(LP_TOP)/eco.log)
# The tile's abstract covers its whole outline on the RVT implant layers too, so the top's filler needs that
# flavour's cells beside it. The flavours are given in the recipe alone, since make hands a target's own
# variables on to the stages that it rebuilds first.
LP_TOP_FILL_VTS := LVT SLVT RVT
$(LP_TOP)/final.odb: flow/top/finish.tcl $(LP_TOP)/eco.odb $(LP_TILE)/final.gds $(LP_TOP_SESSION)
	$(call logged,$(lp_top_env) KIT_VTS="$(LP_TOP_FILL_VTS)" TILE_GDS=$(LP_TILE)/final.gds $(LAYOUT) $<,$(LP_TOP)/finish.log)
$(LP_TOP)/route.spef: $(LP_TOP)/route.odb ;
$(LP_TOP)/eco.spef: $(LP_TOP)/eco.odb ;
$(LP_TOP)/final.def $(LP_TOP)/final.gds $(LP_TOP)/final.spef: $(LP_TOP)/final.odb ;
$(LP_TOP)/%.def: $(LP_TOP)/%.odb ;

$(LP_TOP)/reports/%/timing.done: flow/top/report.tcl $(LP_TOP)/%.spef $(LP_TOP_SESSION)
	for scene in func:SS func:FF shift:SS shift:FF; do \
	  mode=$${scene%:*}; corner=$${scene#*:}; \
	  $(call logged,$(lp_top_env) STAGE=$* DM_MODE=$$mode CORNER=$$corner $(LAYOUT) $<,$(LP_TOP)/report_$*_$${mode}_$$corner.log); \
	done; touch $@
$(LP_TOP)/reports/%/summary.rpt: flow/top/report.tcl $(LP_TOP)/%.odb $(LP_TOP_SESSION)
	$(call logged,$(lp_top_env) STAGE=$* $(LAYOUT) $<,$(LP_TOP)/report_$*.log)
$(LP_TOP)/reports/%.png: flow/top/image.tcl $(LP_TOP)/%.def flow/top/load.tcl
	$(call logged,$(lp_top_env) KIT_VTS="$(LP_TOP_FILL_VTS)" STAGE=$* $(PICTURE) $<,$(LP_TOP)/image_$*.log)
doc/images/gokarna_dm_lp.png: $(LP_TOP)/reports/final.png
	mkdir -p $(@D)
	magick $< -resize 1200x -colors 32 $@

lp-top-synth: $(LP_TOP)/synth/gokarna_dm.v
lp-top-place: $(LP_TOP)/reports/place/summary.rpt $(LP_TOP)/reports/place.png
lp-top-final: $(LP_TOP)/final.gds $(LP_TOP)/reports/final/timing.done doc/images/gokarna_dm_lp.png

LP_TOP_SIGNOFF_OUT ?= $(LP_TOP)/signoff-full
lp-top-signoff: $(LP_TOP)/final.def $(LP_TOP)/final.gds
	signoff run signoff/gokarna_dm_lp.toml -j $(THREADS) $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY)) $(LP_SIGNOFF_FLAGS) \
	  --out $(LP_TOP_SIGNOFF_OUT) > $(LP_TOP_SIGNOFF_OUT).log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|SIGNOFF)' $(LP_TOP_SIGNOFF_OUT).log; exit $$status

$(LP_TOP)/views/gokarna_dm.lef: $(LP_TOP)/views/gokarna_dm_SS.lib ;
$(LP_TOP)/views/gokarna_dm_%.lib: flow/top/views.tcl $(LP_TOP)/final.odb $(LP_TOP)/final.spef $(LP_TOP_SESSION)
	mkdir -p $(@D)
	$(call logged,$(lp_top_env) CORNER=$* TIMING_VIEWS=1 $(LAYOUT) $<,$(@D)/views_$*.log)
	sed -i '1{/generated-by:/d}' $@ $(if $(filter SS,$*),$(@D)/gokarna_dm.lef)
lp-top-views: $(LP_TOP)/views/gokarna_dm.lef $(LP_TOP)/views/gokarna_dm_SS.lib \
  $(LP_TOP)/views/gokarna_dm_TT.lib $(LP_TOP)/views/gokarna_dm_FF.lib

# the project's checks on the power-recovered build
.PHONY: lp-tile-checks lp-tile-scan-flush lp-tile-equiv lp-top-chains lp-vt lp-checks lp-footprint lp-signoff \
  lp-release lp-handoff

# gating share, Vt mix and chains of the placed tile, its chains flushed at 100 MHz, and its netlist after
# global placement proved equal to the RTL
LP_TILE_CHECKS := $(LP_TILE)/checks
LP_TILE_EQUIV := $(LP_TILE)/equiv
LP_SS_LIBS = $(shell echo 'source flow/common/kit.tcl; puts [kit_libs SS]' | KIT_VTS="$(LP_VTS)" tclsh)
$(LP_TILE)/place.def: $(LP_TILE)/place.odb ;
$(LP_TILE_CHECKS)/place.v: checks/write_netlist.tcl $(LP_TILE)/place.odb
	mkdir -p $(@D)
	$(call logged,BUILD_DIR=$(LP_TILE) STAGE=place NETLIST_OUT=$@ $(LAYOUT) $<,$(LP_TILE_CHECKS)/write_netlist.log)
lp-tile-checks: $(LP_TILE_CHECKS)/place.v $(LP_TILE)/place.def $(LP_TILE)/final.def
	python3 checks/gating.py $(LP_TILE_CHECKS)/place.v --liberty $(LP_SS_LIBS)
	python3 checks/vt_mix.py $(LP_TILE)/final.def
	python3 checks/chains.py $(LP_TILE)/place.def --liberty $(LP_SS_LIBS) --chains 2
lp-tile-scan-flush: $(LP_TILE_CHECKS)/place.v
	python3 checks/scan_flush.py $< --liberty $(LP_SS_LIBS) --work $(LP_TILE)/scan_flush --clock clk --chains 2 \
	  --jobs $(THREADS)
$(LP_TILE_EQUIV)/global_place.v: checks/write_netlist.tcl $(LP_TILE)/global_place.odb
	mkdir -p $(@D)
	$(call logged,BUILD_DIR=$(LP_TILE) STAGE=global_place DROP_PORTS=scan_out NETLIST_OUT=$@ $(LAYOUT) $<,$(LP_TILE_EQUIV)/write_netlist.log)
$(LP_TILE_EQUIV)/verdict.txt: $(LP_TILE_EQUIV)/global_place.v $(LP_TILE)/synth/netlist.done $(TILE_RTL) \
  sdc/dm_tile.sdc tools/equiv.sh tools/equiv_stages.tcl tools/equiv_dm_tile.yaml
	$(EQUIV_PROVE) $(LP_TILE_EQUIV) dm_tile sdc/dm_tile.sdc $< $(LP_TILE)/synth/dm_tile.v $(TILE_RTL) > $@.log 2>&1; \
	  status=$$?; cat $@.log; test $$status -eq 0 && mv $@.log $@
lp-tile-equiv: $(LP_TILE_EQUIV)/verdict.txt

# the sixteen chains of the routed top through the tile's own, and the Vt mix of the top alone and of the whole
# block with the eight tiles
lp-top-chains: $(LP_TOP)/final.def $(LP_TILE)/final.def
	python3 checks/chains.py $(LP_TOP)/final.def --liberty $(LP_SS_LIBS) \
	  $(MEMORY_LIB) --chains 16 --block dm_tile=$(LP_TILE)/final.def
lp-vt: $(LP_TOP)/final.def $(LP_TILE)/final.def
	python3 checks/vt_mix.py $(LP_TILE)/final.def
	python3 checks/vt_mix.py $(LP_TOP)/final.def
	python3 checks/vt_mix.py $(LP_TOP)/final.def --block dm_tile=$(LP_TILE)/final.def

# the checks of the top on this build's layout, tile, sources and bench, with every flavour's libraries
LP_CHECKS = CHECK_TOP=$(LP_TOP) CHECK_SDC=sdc/gokarna_dm.sdc TILE_FINAL=$(LP_TILE)/final \
  TILE_VIEWS=$(LP_VIEWS) FLAT=$(LP_TOP)/flat POWER=$(LP_TOP)/power POWER_PERIOD=1 \
  CROSSINGS=$(LP_TOP)/crossings PORTS=$(LP_TOP)/ports RESET_X=$(LP_TOP)/reset_x \
  RESET_X_RTL="$(patsubst rtl/%,$(LP_SRC)/rtl/%,$(DESIGN_RTL))" BENCH="$(LP_BENCH)" KIT_VTS="$(LP_VTS)"
lp-checks: $(LP_SRC)/applied
	$(MAKE) lp-tile-checks lp-tile-scan-flush lp-tile-equiv
	$(MAKE) lp-top-chains lp-vt
	$(MAKE) check-floorplan clock-crossings port-timing flat-timing reset-x $(LP_CHECKS)
	$(MAKE) power-ratios shift-power $(LP_CHECKS)

# the abstracts have the footprint and pins of release 1.0's
lp-footprint: $(LP_TILE)/views/dm_tile.lef $(LP_TOP)/views/gokarna_dm.lef $(TOP)/views/gokarna_dm.lef
	python3 checks/lef_footprint.py views/dm_tile.lef $(LP_TILE)/views/dm_tile.lef --macro dm_tile
	python3 checks/lef_footprint.py views/dm_tile.lef $(LP_VIEWS)/dm_tile.lef --macro dm_tile
	python3 checks/lef_footprint.py $(TOP)/views/gokarna_dm.lef $(LP_TOP)/views/gokarna_dm.lef --macro gokarna_dm

# both levels from RTL to GDS, the tile's views, both whole sign-offs, the project's checks and the footprint;
# LP_SIGNOFF_FLAGS=--record renews the build's rows of runs/signoff.csv
lp-signoff:
	$(MAKE) lp-tile-final
	$(MAKE) lp-tile-views lp-tile-handoff
	$(MAKE) lp-tile-signoff
	$(MAKE) lp-top-final
	$(MAKE) lp-top-signoff
	$(MAKE) lp-checks
	$(MAKE) lp-top-views top-views
	$(MAKE) lp-footprint

lp-release:
	$(MAKE) lp-tile-signoff LP_SIGNOFF_FLAGS=--release LP_TILE_SIGNOFF_OUT=$(LP_TILE)/signoff-release
	$(MAKE) lp-top-signoff LP_SIGNOFF_FLAGS=--release LP_TOP_SIGNOFF_OUT=$(LP_TOP)/signoff-release

# hand-off views of release 1.3 under build/handoff-1.3, as for the other releases
LP_HANDOFF := build/handoff-1.3
LP_TILE_HANDOFF := $(LP_TILE)/final.gds $(LP_TOP)/flat/dm_tile.v $(LP_VIEWS)/dm_tile.lef sdc/dm_tile.sdc
LP_TOP_HANDOFF := $(LP_TOP)/final.gds $(LP_TOP)/flat/gokarna_dm.v $(LP_TOP)/views/gokarna_dm.lef sdc/gokarna_dm.sdc
lp-handoff: lp-top-views $(call handoff_signoff,$(LP_TILE_SIGNOFF_OUT)) $(call handoff_signoff,$(LP_TOP_SIGNOFF_OUT))
	$(MAKE) $(LP_TOP)/flat/gokarna_dm.v $(LP_TOP)/flat/dm_tile.v $(LP_CHECKS)
	rm -rf $(LP_HANDOFF)
	$(call handoff_copy,$(LP_TILE_SIGNOFF_OUT),$(LP_HANDOFF)/dm_tile,$(LP_TILE_HANDOFF))
	cp $(LP_VIEWS)/dm_tile_*.lib $(LP_HANDOFF)/dm_tile/lib/
	$(call handoff_copy,$(LP_TOP_SIGNOFF_OUT),$(LP_HANDOFF)/gokarna_dm,$(LP_TOP_HANDOFF))
	cp $(LP_TOP)/views/gokarna_dm_*.lib $(LP_HANDOFF)/gokarna_dm/lib/
	cd $(LP_HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $$(wc -l < $(LP_HANDOFF)/SHA256SUMS) files of release 1.3 in $(LP_HANDOFF)"

# the breakdown of a sign-off run's instance power on a good table, a wrong header and a cut line
.PHONY: lp-check-scripts
lp-check-scripts:
	mkdir -p $(CHECKS)/lp
	printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n' > $(CHECKS)/lp/good.tsv
	printf 'u_a\tSDFHx1_ASAP7_75t_R\t1e-6\t2e-7\t1e-9\t1.201e-6\n' >> $(CHECKS)/lp/good.tsv
	printf 'clkbuf_leaf_1_clk\tBUFx4_ASAP7_75t_R\t2e-6\t3e-6\t0\t5e-6\n' >> $(CHECKS)/lp/good.tsv
	$(EXPECT) pass power-breakdown-good $(CHECKS)/lp/good.log 'PASS power_breakdown: 0.006 mW in 2 instances' \
	  python3 checks/power_breakdown.py $(CHECKS)/lp/good.tsv
	sed '1s/total_w/power_w/' $(CHECKS)/lp/good.tsv > $(CHECKS)/lp/header.tsv
	$(EXPECT) fail power-breakdown-header $(CHECKS)/lp/header.log 'has the header' \
	  python3 checks/power_breakdown.py $(CHECKS)/lp/header.tsv
	sed '3s/\t[^\t]*$$//' $(CHECKS)/lp/good.tsv > $(CHECKS)/lp/cut.tsv
	$(EXPECT) fail power-breakdown-cut $(CHECKS)/lp/cut.log 'unread line' \
	  python3 checks/power_breakdown.py $(CHECKS)/lp/cut.tsv
	@echo "PASS lp-check-scripts: every case passed or failed as expected"

# power of the placed tile and of the tile after its tree, at TT on the bench's vectors run simulated on that
# stage's own netlist, so that a measure is judged before routing
LP_TILE_POWER := $(LP_TILE)/power
LP_TT_LIBS = $(shell echo 'source flow/common/kit.tcl; puts [kit_libs TT]' | KIT_VTS="$(LP_VTS)" tclsh)
$(LP_TILE_POWER)/%.v: checks/write_netlist.tcl $(LP_TILE)/%.odb
	mkdir -p $(@D)
	$(call logged,BUILD_DIR=$(LP_TILE) STAGE=$* NETLIST_OUT=$@ $(LAYOUT) $<,$(LP_TILE_POWER)/write_$*.log)
$(LP_TILE_POWER)/%/vectors.saif: $(LP_TILE_POWER)/%.v checks/power_activity.py checks/cell_models.py tb/dm_tile_tb.sv
	$(call logged,python3 checks/power_activity.py --netlist $< --liberty $(LP_TT_LIBS) --simulate "$(SIMULATE_THREADED)" \
	  --activity "$(call ACTIVITY,{saif},{scope},{from_ps},{to_ps})" --bench tb/dm_tile_tb.sv --top dm_tile_tb \
	  --scope dm_tile_tb.dut --run "vectors=+test=vectors +period_ns=1" --whole --work $(@D),$(LP_TILE_POWER)/activity_$*.log)
	grep -E '^(power_activity|PASS)' $(LP_TILE_POWER)/activity_$*.log
$(LP_TILE_POWER)/%.rpt: checks/stage_power.tcl $(LP_TILE_POWER)/%/vectors.saif $(LP_TILE)/%.odb
	$(call logged,BUILD_DIR=$(LP_TILE) STAGE=$* SDC_FILE=sdc/dm_tile.sdc SAIF=$(LP_TILE_POWER)/$*/vectors.saif \
	  SAIF_SCOPE=dm_tile_tb/dut POWER_REPORT=$@ $(LAYOUT) $<,$(LP_TILE_POWER)/report_$*.log)
	grep -E '^(stage|Sequential|Combinational|Clock|Total)' $@
.PHONY: lp-tile-stage-power
lp-tile-stage-power: $(LP_TILE_POWER)/place.rpt $(LP_TILE_POWER)/cts.rpt

# leakage at SS of release 1.1 and of this build on the full-load run of make power-ratios (TT is in full.rpt);
# run after eco-checks and lp-checks, which write both runs' netlists, extraction and activity
.PHONY: lp-leakage
lp-leakage:
	for dir in $(ECO)/power $(LP_TOP)/power; do \
	  test -f $$dir/bench/full.saif || { echo "FAIL lp-leakage: no full-load run in $$dir"; exit 1; }; \
	  $(call logged,NETLIST_DIR=$$dir TOP_SPEF=$$dir/gokarna_dm.spef TILE_SPEF=$$dir/dm_tile.spef \
	    SDC_FILE=sdc/gokarna_dm.sdc DM_MODE=func SAIF=$$dir/bench/full.saif SAIF_SCOPE=gokarna_dm_tb/dut \
	    POWER_RUN="full (+test=workload)" POWER_CORNER=SS POWER_REPORT=$$dir/full_SS.rpt KIT_VTS="$(LP_VTS)" \
	    $(LAYOUT) checks/power.tcl,$$dir/full_SS.log); \
	  grep -E '^(run|Sequential|Combinational|Clock|Macro|Total)' $$dir/full_SS.rpt; \
	done
