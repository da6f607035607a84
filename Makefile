# A checkout gives every file a new date. Before make compares dates, each tracked file whose content is
# unchanged gets back the date that it had when this content was first seen, so that only stages whose
# inputs really changed are run again.
SOURCE_DATES := $(shell python3 flow/source_dates.py)

include flow/top/memory.mk
include tools/tools.mk
include flow/top/top.mk
include flow/eco/eco.mk
include tests/ratios/ratios.mk
include tests/link/link.mk
include tests/link/link_sp.mk
include tests/link/freset.mk
include tests/select6/select6.mk

TILE := build/tile
TILE_RTL := rtl/dm_pkg.sv rtl/dm_clkgate.sv rtl/dm_lockup.sv rtl/dm_step.sv rtl/dm_tile.sv
SESSION := flow/common/kit.tcl flow/common/session.tcl

.PHONY: tile-handoff
.PHONY: tile-synth tile-floorplan tile-place tile-ir tile-views ci-tile tile-cts tile-route tile-final tile-signoff
.DELETE_ON_ERROR:
.SECONDARY:

# each layout stage reads the database of the one before and saves its own, with a DEF
$(TILE)/%: DESIGN = dm_tile
$(TILE)/%: SDC = sdc/dm_tile.sdc
stage_env = DESIGN=$(DESIGN) BUILD_DIR=$* SDC_FILE=$(SDC) NETLIST=$*/synth/$(DESIGN).v

# $(call logged,COMMAND,LOG): a failing step shows the end of its log
logged = $(1) > $(2) 2>&1 || { tail -n 20 $(2); exit 1; }

%/floorplan.odb: flow/tile/floorplan.tcl %/synth/netlist.done $(SESSION)
	$(call logged,$(stage_env) $(LAYOUT) $<,$*/floorplan.log)
%/scan_swap.odb: flow/tile/scan_swap.tcl %/floorplan.odb flow/common/scan.tcl $(SESSION)
	$(call logged,$(stage_env) $(LAYOUT) $<,$*/scan_swap.log)
%/global_place.odb: flow/tile/global_place.tcl %/scan_swap.odb flow/common/scan.tcl $(SESSION)
	$(call logged,$(stage_env) $(LAYOUT) $<,$*/global_place.log)
%/place.odb: flow/tile/place.tcl %/global_place.odb $(SESSION)
	$(call logged,$(stage_env) $(LAYOUT) $<,$*/place.log)
%/cts.odb: flow/tile/cts.tcl %/place.odb $(SESSION)
	$(call logged,$(stage_env) $(LAYOUT) $<,$*/cts.log)
%/route.odb: flow/tile/route.tcl %/cts.odb $(SESSION)
	$(call logged,$(stage_env) $(LAYOUT) $<,$*/route.log)
%/eco.odb: flow/tile/eco.tcl %/route.odb $(SESSION)
	$(call logged,$(stage_env) $(LAYOUT) $<,$*/eco.log)
%/final.odb: flow/tile/finish.tcl %/eco.odb $(SESSION)
	$(call logged,$(stage_env) $(LAYOUT) $<,$*/finish.log)
%/route.spef: %/route.odb ;
%/eco.spef: %/eco.odb ;
%/final.def %/final.gds %/final.spef: %/final.odb ;

# timing, area and a picture of a saved stage
%/reports/place/summary.rpt: flow/tile/report.tcl flow/tile/image.tcl %/place.odb $(SESSION)
	$(call logged,$(stage_env) STAGE=place $(LAYOUT) $<,$*/report_place.log)
	$(call logged,BUILD_DIR=$* STAGE=place $(PICTURE) flow/tile/image.tcl,$*/image_place.log)

# $(call scene_reports,STAGE): timing of a routed stage on its extraction in both modes at SS and FF, each
# mode and corner in a session of its own as at sign-off
scene_reports = for scene in func:SS func:FF shift:SS shift:FF; do \
	  mode=$${scene%:*}; corner=$${scene\#*:}; \
	  $(call logged,$(stage_env) STAGE=$(1) DM_MODE=$$mode CORNER=$$corner $(LAYOUT) flow/tile/report.tcl,$*/report_$(1)_$${mode}_$$corner.log); \
	done; touch $@
%/reports/route/timing.done: flow/tile/report.tcl %/route.spef $(SESSION)
	$(call scene_reports,route)
%/reports/eco/timing.done: flow/tile/report.tcl %/eco.spef $(SESSION)
	$(call scene_reports,eco)
%/reports/final/timing.done: flow/tile/report.tcl %/final.spef $(SESSION)
	$(call scene_reports,final)

# static drop on the placed grid at TT
%/reports/place/ir_VDD.rpt: flow/tile/ir.tcl %/place.odb $(SESSION)
	$(call logged,$(stage_env) CORNER=TT $(LAYOUT) $<,$*/ir_place.log)

# synthesis
$(TILE)/synth/netlist.done: $(TILE_RTL) sdc/dm_tile.sdc tools/synth.tcl flow/common/kit.tcl
	mkdir -p $(@D)
	$(call logged,$(SYNTHESIZE) dm_tile sdc/dm_tile.sdc $(@D) $(TILE_RTL),$(@D)/synth.log)
	cp sdc/dm_tile.sdc $(@D)/dm_tile.sdc
	touch $@

# abstract and timing views for the top, each corner in a session of its own; the SS session writes the LEF
$(TILE)/views/dm_tile.lef: $(TILE)/views/dm_tile_SS.lib ;
$(TILE)/views/dm_tile_%.lib: flow/tile/views.tcl $(TILE)/final.odb $(TILE)/final.spef sdc/dm_tile.sdc $(SESSION)
	mkdir -p $(@D)
	$(call logged,DESIGN=dm_tile BUILD_DIR=$(TILE) SDC_FILE=sdc/dm_tile.sdc CORNER=$* TIMING_VIEWS=1 $(LAYOUT) $<,$(@D)/views_$*.log)
	sed -i '1{/generated-by:/d}' $@ $(if $(filter SS,$*),$(@D)/dm_tile.lef)

# The top's flow reads committed copies of the tile's views, so that it never waits on the tile's layout.
# tile-handoff renews them from the tile's last build, and sign-off's rebuilt check compares the two.
tile-handoff: $(TILE)/views/dm_tile.lef $(TILE)/views/dm_tile_SS.lib $(TILE)/views/dm_tile_TT.lib $(TILE)/views/dm_tile_FF.lib
	mkdir -p views
	cp $^ views/

# picture of the routed tile for the documents, drawn from the final DEF and cut to a small palette
doc/images/dm_tile.png: flow/tile/image.tcl $(TILE)/final.def
	$(call logged,BUILD_DIR=$(TILE) STAGE=final $(PICTURE) $<,$(TILE)/image_final.log)
	mkdir -p $(@D)
	magick $(TILE)/reports/final.png -resize 1000x -colors 32 $@

# sign-off of the final tile; SIGNOFF_ONLY=slack,electrical gives the quick look between layouts, and
# TILE_SIGNOFF_FLAGS passes --record or --release
SIGNOFF_OUT ?= $(TILE)/signoff-full
tile-signoff: $(TILE)/final.def $(TILE)/final.gds
	signoff run signoff/dm_tile.toml -j $(THREADS) $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY)) $(TILE_SIGNOFF_FLAGS) \
	  --out $(SIGNOFF_OUT) > $(SIGNOFF_OUT).log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|SIGNOFF)' $(SIGNOFF_OUT).log; exit $$status

tile-synth: $(TILE)/synth/netlist.done
tile-floorplan: $(TILE)/scan_swap.odb
tile-place: $(TILE)/reports/place/summary.rpt
tile-ir: $(TILE)/reports/place/ir_VDD.rpt
tile-views: $(TILE)/views/dm_tile.lef $(TILE)/views/dm_tile_SS.lib $(TILE)/views/dm_tile_TT.lib $(TILE)/views/dm_tile_FF.lib
ci-tile: $(TILE)/global_place.odb
tile-cts: $(TILE)/cts.odb
tile-route: $(TILE)/reports/route/timing.done $(TILE)/reports/eco/timing.done
tile-final: $(TILE)/final.gds $(TILE)/reports/final/timing.done doc/images/dm_tile.png

# checks

CHECKS := build/checks
TILE_CHECKS := $(TILE)/checks
TILE_EQUIV := $(TILE)/equiv
KIT_SS_LIBS = $(shell echo 'source flow/common/kit.tcl; puts [kit_libs SS]' | tclsh)
DESIGN_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
EXPECT := tests/checks/expect.sh

.PHONY: tile-equiv tile-checks tile-scan-flush reset-x check-scripts

# the netlist of the last CI stage, without the scan outputs, which the stitching rewires
$(TILE_EQUIV)/global_place.v: checks/write_netlist.tcl $(TILE)/global_place.odb
	mkdir -p $(@D)
	$(call logged,BUILD_DIR=$(TILE) STAGE=global_place DROP_PORTS=scan_out NETLIST_OUT=$@ $(LAYOUT) $<,$(TILE_EQUIV)/write_netlist.log)

$(TILE_EQUIV)/verdict.txt: $(TILE_EQUIV)/global_place.v $(TILE)/synth/netlist.done $(TILE_RTL) sdc/dm_tile.sdc tools/equiv.sh tools/equiv_stages.tcl tools/equiv_dm_tile.yaml
	$(EQUIV_PROVE) $(TILE_EQUIV) dm_tile sdc/dm_tile.sdc $< $(TILE)/synth/dm_tile.v $(TILE_RTL) > $@.log 2>&1; \
	  status=$$?; cat $@.log; test $$status -eq 0 && mv $@.log $@

tile-equiv: $(TILE_EQUIV)/verdict.txt

# gating share, Vt mix and chains of the placed tile
$(TILE)/place.def: $(TILE)/place.odb ;
$(TILE_CHECKS)/place.v: checks/write_netlist.tcl $(TILE)/place.odb
	mkdir -p $(@D)
	$(call logged,BUILD_DIR=$(TILE) STAGE=place NETLIST_OUT=$@ $(LAYOUT) $<,$(TILE_CHECKS)/write_netlist.log)

tile-checks: $(TILE_CHECKS)/place.v $(TILE)/place.def
	python3 checks/gating.py $(TILE_CHECKS)/place.v --liberty $(KIT_SS_LIBS)
	python3 checks/vt_mix.py $(TILE)/place.def
	python3 checks/chains.py $(TILE)/place.def --liberty $(KIT_SS_LIBS) --chains 2

# both chains shifted in a gate-level simulation at 100 MHz
tile-scan-flush: $(TILE_CHECKS)/place.v
	python3 checks/scan_flush.py $< --liberty $(KIT_SS_LIBS) --work $(TILE)/scan_flush --clock clk --chains 2 \
	  --jobs $(THREADS)

# four-state simulation of the top from power-up through both resets, with idle inputs
RESET_X := build/reset_x
RESET_X_RTL = $(DESIGN_RTL)
# defines of the project's own benches: DM_CHAINS for a top with other than 16 scan chains
BENCH_DEFINES ?=
reset-x:
	mkdir -p $(RESET_X)
	printf '%s\n' sim/asap7_cells.sv $(MEMORY_MODEL) $(RESET_X_RTL) tests/reset_x/reset_x_tb.sv > $(RESET_X)/files.f
	$(SIMULATE) $(BENCH_DEFINES) -f $(RESET_X)/files.f --top reset_x_tb --seed 1 > $(RESET_X)/sim.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|ERROR)' $(RESET_X)/sim.log | head -n 12; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS reset_x' $(RESET_X)/sim.log; then \
	    echo "FAIL reset-x: simulator exit $$status, see $(RESET_X)/sim.log"; exit 1; fi

# every check script on a good and a bad input; the tile cases need the placed tile
check-scripts: $(TILE)/place.def $(TILE_CHECKS)/place.v
	mkdir -p $(CHECKS)
	python3 tests/checks/make_chains_clocks.py $(CHECKS)
	python3 tests/checks/make_power_reports.py $(CHECKS)
	python3 tests/checks/make_bad_chains.py $(TILE)/place.def $(CHECKS) --liberty $(KIT_SS_LIBS)
	python3 tests/checks/swap_scan_input.py $(TILE_CHECKS)/place.v $(CHECKS)/place_swapped.v --liberty $(KIT_SS_LIBS)
	python3 tests/checks/make_unreset.py rtl/gokarna_dm.sv $(CHECKS)/gokarna_dm_unreset.sv
	$(EXPECT) pass gating-good $(CHECKS)/gating_good.log 'gated_flops_pct 90.0' \
	  python3 checks/gating.py tests/checks/gating_good.v --liberty $(KIT_SS_LIBS)
	$(EXPECT) fail gating-bad $(CHECKS)/gating_bad.log 'gated_flops_pct 20.0' \
	  python3 checks/gating.py tests/checks/gating_bad.v --liberty $(KIT_SS_LIBS)
	$(EXPECT) pass vt-mix-good $(CHECKS)/vt_mix_good.log 'slvt_cells_pct 16.7' \
	  python3 checks/vt_mix.py tests/checks/vt_mix_good.def
	$(EXPECT) fail vt-mix-bad $(CHECKS)/vt_mix_bad.log 'slvt_cells_pct 50.0' \
	  python3 checks/vt_mix.py tests/checks/vt_mix_bad.def
	$(EXPECT) pass chains-clocks-good $(CHECKS)/chains_clocks_good.log 'clock change from clk to hclk' \
	  python3 checks/chains.py $(CHECKS)/chains_clocks_good.def --liberty $(KIT_SS_LIBS) --chains 2
	$(EXPECT) fail chains-clocks-bad $(CHECKS)/chains_clocks_bad.log 'no lockup before f2.*|lockup l2 is on clk' \
	  python3 checks/chains.py $(CHECKS)/chains_clocks_bad.def --liberty $(KIT_SS_LIBS) --chains 2
	$(EXPECT) pass chains-block $(CHECKS)/chains_top.log 'block u_block chain 1, 4 flops on hclk' \
	  python3 checks/chains.py $(CHECKS)/chains_top.def --liberty $(KIT_SS_LIBS) --chains 1 \
	  --block chains_clocks_good=$(CHECKS)/chains_clocks_good.def
	$(EXPECT) pass chains-tile $(CHECKS)/chains_tile.log 'scan_chain_imbalance_pct' \
	  python3 checks/chains.py $(TILE)/place.def --liberty $(KIT_SS_LIBS) --chains 2
	$(EXPECT) fail chains-unbalanced $(CHECKS)/chains_unbalanced.log 'longest chain is .* above 5%' \
	  python3 checks/chains.py $(CHECKS)/chains_unbalanced.def --liberty $(KIT_SS_LIBS) --chains 2
	$(EXPECT) fail chains-no-lockup $(CHECKS)/chains_no_lockup.log 'does not end at a lockup latch' \
	  python3 checks/chains.py $(CHECKS)/chains_no_lockup.def --liberty $(KIT_SS_LIBS) --chains 2
	$(EXPECT) pass power-good $(CHECKS)/power_good.log 'power_idle_pct 2.0' \
	  python3 checks/power_ratios.py --full $(CHECKS)/power_full.rpt --quarter $(CHECKS)/power_quarter.rpt \
	  --idle $(CHECKS)/power_idle.rpt
	$(EXPECT) fail power-bad $(CHECKS)/power_bad.log 'idle is 15.2% of full load' \
	  python3 checks/power_ratios.py --full $(CHECKS)/power_full.rpt --quarter $(CHECKS)/power_quarter.rpt \
	  --idle $(CHECKS)/power_idle_bad.rpt
	$(EXPECT) pass reset-x $(CHECKS)/reset_x.log 'PASS reset_x' \
	  $(MAKE) --no-print-directory reset-x RESET_X=$(CHECKS)/reset_x
	$(EXPECT) fail reset-x-unreset $(CHECKS)/reset_x_unreset.log 'out_valid x' \
	  $(MAKE) --no-print-directory reset-x RESET_X=$(CHECKS)/reset_x_unreset \
	  RESET_X_RTL="$(filter-out rtl/gokarna_dm.sv,$(DESIGN_RTL)) $(CHECKS)/gokarna_dm_unreset.sv"
	$(EXPECT) fail scan-flush-swapped $(CHECKS)/scan_flush_swapped.log 'chains shift [0-9]+ flops of [0-9]+' \
	  python3 checks/scan_flush.py $(CHECKS)/place_swapped.v --liberty $(KIT_SS_LIBS) \
	  --work $(CHECKS)/scan_flush_swapped --clock clk --chains 2 --jobs $(THREADS)
	@echo "PASS check-scripts: every case passed or failed as expected"

# continuous integration
.PHONY: ci check-floorplan-ci
ci:
	tests/ci.sh

# the placed tile and top of CI, before the tree and the top's stitch
check-floorplan-ci: $(TOP)/place.def $(TILE)/place.def flow/check_floorplan.py
	python3 flow/check_floorplan.py --top $(TOP)/place.def --tile $(TILE)/place.def --tile-lef $(TILE_VIEWS)/dm_tile.lef \
	  --before-tree

# power

POWER ?= build/power
POWER_LIBS = $(shell echo 'source flow/common/kit.tcl; puts [kit_libs TT]' | tclsh)
POWER_NETLISTS := $(POWER)/dm_tile.v $(POWER)/gokarna_dm.v
POWER_VIEWS := checks/power.tcl $(POWER_NETLISTS) $(POWER)/gokarna_dm.spef $(POWER)/dm_tile.spef $(CHECK_SDC)
power_activity = python3 checks/power_activity.py $(addprefix --netlist ,$(POWER_NETLISTS)) --liberty $(POWER_LIBS) \
  --models $(MEMORY_MODEL) --simulate "$(SIMULATE_THREADED) $(BENCH_DEFINES)" \
  --activity "$(call ACTIVITY,{saif},{scope},{from_ps},{to_ps})"
power_env = NETLIST_DIR=$(POWER) TOP_SPEF=$(POWER)/gokarna_dm.spef TILE_SPEF=$(POWER)/dm_tile.spef \
  SDC_FILE=$(CHECK_SDC) TILES=$(CHECK_TILES)
# the compute period of the bench's power runs: 1 ns, or the grade's 0.833 ns
POWER_PERIOD ?= 1
BENCH ?= tb/gokarna_dm_ref_pkg.sv tb/gokarna_dm_tb.sv
power_run_full := +test=workload
power_run_quarter := +test=quarter
power_run_idle := +test=idle

.PHONY: power-ratios shift-power power-scripts

# The routed netlists and their extraction are copied here first, because the layout can be redone while the
# simulations run.
$(POWER)/gokarna_dm.v: checks/write_netlist.tcl $(CHECK_TOP)/final.odb
	mkdir -p $(@D)
	$(call logged,BUILD_DIR=$(CHECK_TOP) STAGE=final NETLIST_OUT=$@ $(LAYOUT) $<,$(POWER)/write_top.log)
	cp $(CHECK_TOP)/final.spef $(POWER)/gokarna_dm.spef
$(POWER)/dm_tile.v: checks/write_netlist.tcl $(TILE_FINAL).odb
	mkdir -p $(@D)
	$(call logged,BUILD_DIR=$(TILE_FINAL_DIR) STAGE=final NETLIST_OUT=$@ $(LAYOUT) $<,$(POWER)/write_tile.log)
	cp $(TILE_FINAL).spef $(POWER)/dm_tile.spef
$(POWER)/%.spef: $(POWER)/%.v ;

# gate-level runs of the top's own testbench, each with its activity over the window that it prints
$(POWER)/bench/runs.done: checks/power_activity.py checks/cell_models.py $(POWER_NETLISTS) $(MEMORY_MODEL) $(BENCH)
	mkdir -p $(@D)
	$(call logged,$(power_activity) --bench $(BENCH) --top gokarna_dm_tb \
	  --scope gokarna_dm_tb.dut $(foreach run,full quarter idle,--run "$(run)=$(power_run_$(run)) +period_ns=$(POWER_PERIOD)") \
	  --work $(@D),$(@D)/activity.log)
	grep -E '^(power_activity|PASS)' $(@D)/activity.log
	touch $@
$(POWER)/bench/%.saif: $(POWER)/bench/runs.done ;

# random fill shifted through every chain at 100 MHz
$(POWER)/shift/runs.done: checks/power_activity.py checks/cell_models.py $(POWER_NETLISTS) $(MEMORY_MODEL) \
  tests/power/shift_tb.sv tests/cases/library.hex
	mkdir -p $(@D)
	$(call logged,$(power_activity) --bench tests/power/shift_tb.sv --top shift_tb --scope shift_tb.dut \
	  --run shift= --work $(@D),$(@D)/activity.log)
	grep -E '^(power_activity|PASS)' $(@D)/activity.log
	touch $@
$(POWER)/shift/shift.saif: $(POWER)/shift/runs.done ;

# report_power at TT on the routed netlists and their extraction, a session for each run
$(POWER)/%.rpt: $(POWER)/bench/%.saif $(POWER_VIEWS)
	$(call logged,$(power_env) DM_MODE=func SAIF=$< SAIF_SCOPE=gokarna_dm_tb/dut POWER_RUN="$* ($(power_run_$*))" \
	  POWER_REPORT=$@ $(LAYOUT) checks/power.tcl,$(POWER)/$*.log)
$(POWER)/shift.rpt: $(POWER)/shift/shift.saif $(POWER_VIEWS)
	$(call logged,$(power_env) DM_MODE=shift SAIF=$< SAIF_SCOPE=shift_tb/dut POWER_RUN=shift \
	  POWER_REPORT=$@ $(LAYOUT) checks/power.tcl,$(POWER)/shift.log)

power-ratios: $(POWER)/full.rpt $(POWER)/quarter.rpt $(POWER)/idle.rpt
	python3 checks/power_ratios.py --full $(POWER)/full.rpt --quarter $(POWER)/quarter.rpt --idle $(POWER)/idle.rpt

shift-power: $(POWER)/shift.rpt $(POWER)/full.rpt
	python3 checks/power_shift.py --shift $(POWER)/shift.rpt --full $(POWER)/full.rpt

# the power scripts on bad inputs: a run that fails, a scope that matches no pin, a cut report
power-scripts: $(POWER)/bench/idle.saif $(POWER)/full.rpt $(POWER_VIEWS)
	$(EXPECT) fail power-activity-bad-run $(POWER)/scripts/activity_bad_run.log 'run bad .* did not pass' \
	  $(power_activity) --bench $(BENCH) --top gokarna_dm_tb \
	  --scope gokarna_dm_tb.dut --run "bad=+test=nosuch +period_ns=$(POWER_PERIOD)" --work $(POWER)/scripts/activity_bad_run
	$(EXPECT) fail power-bad-scope $(POWER)/scripts/power_bad_scope.log 'no pin took its activity' \
	  env $(power_env) DM_MODE=func SAIF=$(POWER)/bench/idle.saif SAIF_SCOPE=gokarna_dm_tb POWER_RUN=idle \
	  POWER_REPORT=$(POWER)/scripts/bad_scope.rpt $(LAYOUT) checks/power.tcl
	$(EXPECT) fail power-shift-cut $(POWER)/scripts/shift_cut.log 'no row for Clock' \
	  python3 checks/power_shift.py --shift tests/power/shift_cut.rpt --full $(POWER)/full.rpt
	@echo "PASS power-scripts: every case failed as expected"

# every level from RTL to GDS, the tile's views handed to the top, both sign-offs and the project's checks.
# Release 1.0 comes first, then the tile of release 1.4, which releases 1.5 and 1.6 reuse; then releases 1.1 and
# 1.2, release 1.3 followed by release 1.5, release 1.4, and release 1.6, in streams side by side, which share
# only what is built before them; release 1.6's footprint, which reads release 1.4's abstract, comes after
# them. After a change that moves a level's figures, TILE_SIGNOFF_FLAGS=--record or TOP_SIGNOFF_FLAGS=--record
# (GRADE_, LP_, SP_, DM6_, SPM_SIGNOFF_FLAGS) renews runs/signoff.csv.
SIGNOFF_STREAMS ?= 4
.PHONY: signoff release handoff signoff-1v1-1v2 signoff-1v3-1v5 signoff-1v4 signoff-1v6 release-1v0-1v1 \
  release-1v2-1v3 release-1v4 release-1v6
signoff:
	$(MAKE) tile-final
	$(MAKE) tile-views tile-handoff
	$(MAKE) tile-signoff
	$(MAKE) tile-checks tile-scan-flush tile-equiv
	$(MAKE) top-final
	$(MAKE) top-signoff
	$(MAKE) top-chains check-floorplan clock-crossings port-timing flat-timing reset-x
	$(MAKE) power-ratios shift-power
	$(MAKE) eco top-views lp-src id-src grade-src spare-src dm6-src sp-src $(SP_TOP)/synth/gokarna_dm.v
	$(MAKE) spare-signoff-tile
	$(MAKE) -j$(SIGNOFF_STREAMS) signoff-1v1-1v2 signoff-1v3-1v5 signoff-1v4 signoff-1v6
	$(MAKE) lp-leakage sp-footprint
signoff-1v1-1v2:
	$(MAKE) eco-signoff
	$(MAKE) eco-checks
	$(MAKE) grade-signoff
signoff-1v3-1v5:
	$(MAKE) lp-signoff
	$(MAKE) dm6-all
signoff-1v4:
	$(MAKE) spare-signoff-top
signoff-1v6:
	$(MAKE) sp-all

# the release bars of every level on the build that make signoff left, each run compared with runs/signoff.csv,
# in four streams
release:
	$(MAKE) -j$(SIGNOFF_STREAMS) release-1v0-1v1 release-1v2-1v3 release-1v4 release-1v6
release-1v0-1v1:
	$(MAKE) tile-signoff TILE_SIGNOFF_FLAGS=--release SIGNOFF_OUT=$(TILE)/signoff-release
	$(MAKE) top-signoff TOP_SIGNOFF_FLAGS=--release TOP_SIGNOFF_OUT=$(TOP)/signoff-release
	$(MAKE) eco-release
release-1v2-1v3:
	$(MAKE) grade-release
	$(MAKE) lp-release
	$(MAKE) dm6-release
release-1v4:
	$(MAKE) spare-release
release-1v6:
	$(MAKE) sp-release

# Hand-off views of both levels: GDS, abstract, timing views at each corner, the routed netlist with its scan
# flops and lockups, and the extraction and the constraints of each mode and corner as sign-off read them, which
# only a whole sign-off run of make signoff leaves behind. build/handoff holds release 1.1, with the ECO top,
# and build/handoff-1.0 release 1.0; changed-from-1.0.txt lists the files of 1.1 that differ.
HANDOFF := build/handoff
HANDOFF_1V0 := build/handoff-1.0
SIGNOFF_CORNERS := SS TT FF
SIGNOFF_MODES := func shift
handoff_signoff = $(foreach corner,$(SIGNOFF_CORNERS),$(1)/parasitics/$(corner).spef \
  $(foreach mode,$(SIGNOFF_MODES),$(1)/timing/$(mode)/$(corner)/effective.sdc))
handoff_copy = mkdir -p $(2)/lib $(2)/spef $(2)/sdc; \
  cp $(3) $(2)/; \
  for corner in $(SIGNOFF_CORNERS); do \
    cp $(1)/parasitics/$$corner.spef $(2)/spef/$$corner.spef; \
    for mode in $(SIGNOFF_MODES); do cp $(1)/timing/$$mode/$$corner/effective.sdc $(2)/sdc/$${mode}_$$corner.sdc; done; \
  done
TILE_HANDOFF := $(TILE)/final.gds $(FLAT)/dm_tile.v views/dm_tile.lef sdc/dm_tile.sdc
TOP_HANDOFF := $(TOP)/final.gds $(FLAT)/gokarna_dm.v $(TOP)/views/gokarna_dm.lef sdc/gokarna_dm.sdc
ECO_HANDOFF := $(ECO)/final.gds $(ECO)/netlist/gokarna_dm.v $(ECO)/views/gokarna_dm.lef sdc/gokarna_dm.sdc
handoff: $(TILE_HANDOFF) $(TOP_HANDOFF) $(ECO_HANDOFF) views/dm_tile_SS.lib top-views eco-views \
  $(call handoff_signoff,$(SIGNOFF_OUT)) $(call handoff_signoff,$(TOP_SIGNOFF_OUT)) $(call handoff_signoff,$(ECO_SIGNOFF_OUT))
	rm -rf $(HANDOFF) $(HANDOFF_1V0)
	$(call handoff_copy,$(SIGNOFF_OUT),$(HANDOFF_1V0)/dm_tile,$(TILE_HANDOFF))
	cp views/dm_tile_*.lib $(HANDOFF_1V0)/dm_tile/lib/
	$(call handoff_copy,$(TOP_SIGNOFF_OUT),$(HANDOFF_1V0)/gokarna_dm,$(TOP_HANDOFF))
	cp $(TOP)/views/gokarna_dm_*.lib $(HANDOFF_1V0)/gokarna_dm/lib/
	cd $(HANDOFF_1V0) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	mkdir -p $(HANDOFF)
	cp -r $(HANDOFF_1V0)/dm_tile $(HANDOFF)/
	$(call handoff_copy,$(ECO_SIGNOFF_OUT),$(HANDOFF)/gokarna_dm,$(ECO_HANDOFF))
	cp $(ECO)/views/gokarna_dm_*.lib $(HANDOFF)/gokarna_dm/lib/
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	awk 'NR == FNR {old[$$2] = $$1; next} old[$$2] != $$1 {print $$2}' $(HANDOFF_1V0)/SHA256SUMS $(HANDOFF)/SHA256SUMS \
	  > $(HANDOFF)/changed-from-1.0.txt
	@echo "handoff: $$(wc -l < $(HANDOFF)/SHA256SUMS) files of release 1.1 in $(HANDOFF)," \
	  "$$(wc -l < $(HANDOFF)/changed-from-1.0.txt) changed from release 1.0 ($(HANDOFF_1V0))"
	$(MAKE) grade-handoff
	$(MAKE) lp-handoff
	$(MAKE) spare-handoff
	$(MAKE) dm6-handoff
	$(MAKE) sp-handoff

# release 1.2, the 1200 MHz speed grade, and release 1.3, the power-recovered block; read last, since they take
# the hand-off's definitions above
include flow/grade/grade.mk
include flow/lp/lp.mk
include id/id.mk
include flow/spare/spare.mk
include tests/gds/gds.mk
include tests/spares/spares.mk
include checks/hold_groups.mk
include dm6/dm6.mk
include sp/sp.mk
include sp/bench.mk
include sp/top.mk
include chan/chan.mk
