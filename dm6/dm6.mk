# Release 1.5: release 1.4 with six candidates, on the base tile of release 1.4 as a hard macro, in a top of
# two rows of three tiles. Its sources are release 1.4's with the patches in dm6/, in build/top_dm6/src.

DM6 := build/top_dm6
DM6_SRC := $(DM6)/src
DM6_PATCHES := dm6/rtl.patch dm6/bench.patch chan/rtl.patch chan/bench.patch
DM6_WORK := build/dm6_bench

.PHONY: dm6-src dm6-bench

# release 1.4's rtl/ and tb/ with the derivative's patches; a missing patch or one that no longer applies
# stops here
$(DM6_SRC)/applied: $(ID_SRC)/applied $(wildcard $(DM6_PATCHES))
	rm -rf $(DM6_SRC)
	mkdir -p $(DM6_SRC)
	cp -r $(ID_SRC)/rtl $(ID_SRC)/tb $(DM6_SRC)/
	for patch in $(DM6_PATCHES); do \
	  test -f $$patch || { echo "FAIL dm6-src: $$patch is missing"; exit 1; }; \
	  patch -d $(DM6_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@
dm6-src: $(DM6_SRC)/applied

# every run of the derivative's bench on its RTL at sign-off's clocks
DM6_RUNS := workload quarter idle swap sets enables creset creset_sweep freset powerup ahb scan
dm6-bench: $(DM6_SRC)/applied
	status=0; \
	for run in $(DM6_RUNS); do \
	  $(ID_MAKE) id-run ID_RUN=$$run ID_RTL=$(DM6_SRC) ID_TB=$(DM6_SRC) ID_OUT=$(DM6_WORK) || status=1; \
	done; exit $$status

# the top: release 1.5's sources, synthesized with the views of release 1.4's base tile, which it reuses
DM6_TOP_RTL := $(patsubst rtl/%,$(DM6_SRC)/rtl/%,$(TOP_RTL)) $(DM6_SRC)/rtl/dm_id_bit.sv
DM6_BENCH := $(DM6_SRC)/tb/gokarna_dm_ref_pkg.sv $(DM6_SRC)/tb/gokarna_dm_tb.sv
$(DM6_TOP_RTL) $(DM6_BENCH): $(DM6_SRC)/applied ;
DM6_PLACEMENT := dm6/tiles.tsv
DM6_SESSION := $(SP_TOP_SESSION) $(DM6_PLACEMENT)
# the release bits of ID, each a kit gate between its own two ties
DM6_KEEP := u_ahb.id_bit*
DM6_ANCHORS := u_ahb.id_bit*.u_gate
dm6_env = BUILD_DIR=$(DM6) TILE_VIEWS=$(SP_VIEWS) NETLIST=$(DM6)/synth/gokarna_dm.v SDC_FILE=sdc/gokarna_dm.sdc \
  DM_MODE=func TILE_PLACEMENT=$(DM6_PLACEMENT)

.PHONY: dm6-synth dm6-floorplan dm6-bumps dm6-ir dm6-place dm6-final dm6-signoff

$(DM6)/synth/gokarna_dm.v: $(DM6_SRC)/applied sdc/gokarna_dm.sdc tools/synth.tcl flow/common/kit.tcl \
  $(SP_VIEWS)/dm_tile_SS.lib
	mkdir -p $(@D)
	$(call logged,DM_MODE=func MACRO_LIBS="$(SP_TOP_MACRO_LIBS)" $(SYNTHESIZE) gokarna_dm sdc/gokarna_dm.sdc $(@D) $(DM6_TOP_RTL),$(@D)/synth.log)

# two rows of three tiles from the placement table, the grid and scan pins over three columns
$(DM6)/floorplan.odb: flow/top/floorplan.tcl $(DM6)/synth/gokarna_dm.v $(DM6_SESSION)
	mkdir -p $(DM6)/reports
	$(call logged,$(dm6_env) KEEP_INSTS="$(DM6_KEEP)" $(LAYOUT) $<,$(DM6)/floorplan.log)
$(DM6)/pdn.odb: flow/top/pdn.tcl $(DM6)/floorplan.odb $(DM6_SESSION)
	$(call logged,$(dm6_env) $(LAYOUT) $<,$(DM6)/pdn.log)
$(DM6)/scan_swap.odb: flow/top/scan_swap.tcl $(DM6)/pdn.odb $(DM6_SESSION)
	$(call logged,$(dm6_env) $(LAYOUT) $<,$(DM6)/scan_swap.log)

# the derivative's own bumps, from its own grid, and the drop on the floorplanned grid at TT
$(DM6)/power_sources.toml: flow/top/bumps.tcl $(DM6)/pdn.def $(DM6_SESSION)
	$(call logged,$(dm6_env) $(LAYOUT) $<,$(DM6)/bumps.log)
signoff/gokarna_dm6.power.toml: $(DM6)/power_sources.toml
	sed '1s|make top-bumps|make dm6-bumps|' $< > $@
$(DM6)/ir/VSS.voltage.csv: flow/top/ir.tcl $(DM6)/pdn.def $(DM6)/power_sources.toml $(DM6_SESSION)
	$(call logged,$(dm6_env) $(IR_DROP) $<,$(DM6)/ir.log)
	grep -A9 "IR report" $(DM6)/ir.log

# islands over the shorter spine, the pins counted for the port buffers that come later, and the register
# block's as in release 1.4's base
DM6_ISLANDS := --islands spine=12 --port-points "in_*" --port-points "out_*" --region "register=6:u_ahb.*,port:hrdata*,port:hresp,port:hreadyout"
$(DM6)/global_place.odb: flow/top/global_place.tcl $(DM6)/scan_swap.odb $(DM6_SESSION) \
  flow/spare/islands.py flow/spare/spares.tcl flow/spare/beside.tcl $(SP_KITS)
	$(call logged,$(dm6_env) $(LAYOUT) $<,$(DM6)/global_place.log)
	$(call logged,python3 flow/spare/islands.py $(DM6)/global_place.def $(addprefix --lef ,$(call SP_LEFS,LVT SLVT)) \
	  $(DM6_ISLANDS) --out $(DM6)/islands.tsv,$(DM6)/islands.log)
	$(call logged,BUILD_DIR=$(DM6) SPARE_ISLANDS=$(DM6)/islands.tsv SPARE_KITS=$(SP_KITS) SPARE_VT=L \
	  $(LAYOUT) flow/spare/spares.tcl,$(DM6)/spares.log)
	$(call logged,BUILD_DIR=$(DM6) KEEP_ANCHORS="$(DM6_ANCHORS)" $(LAYOUT) flow/spare/beside.tcl,$(DM6)/beside.log)
$(DM6)/place.odb: flow/top/place.tcl $(DM6)/global_place.odb $(DM6_SESSION)
	$(call logged,$(dm6_env) KEPT_OUTPUT_BUFFER=BUFx3_ASAP7_75t_SL $(LAYOUT) $<,$(DM6)/place.log)
$(DM6)/stitch.odb: flow/top/stitch.tcl $(DM6)/place.odb $(SP_TILE)/final.def $(DM6_SESSION)
	$(call logged,$(dm6_env) TILE_DEF=$(SP_TILE)/final.def $(LAYOUT) $<,$(DM6)/stitch.log)
# Hold buffers, against release 1.4's 1,323 (runs/dm6-1.rst): each memory clock gate an ICGx8DC, which drives
# the memory pin in a fraction of the smallest gate's delay; the write gates on the hclk tree's first net,
# ahead of the registers and the hwdata budget that launch into them, and the read gates one buffer nearer the
# root than their leaf, as in release 1.4, since the read data launch from the memory; two buffers in front of
# each tile's clock pin, so that the tiles' outputs reach the top's registers later than those capture them;
# and no padding at ends that meet the hold margin. The memory table lists the read clock pin before the write
# clock pin.
DM6_MACRO_GATE_LEVEL = $(word 1,$(MEMORY_CLOCK_PINS))=1 $(word 2,$(MEMORY_CLOCK_PINS))=8
DM6_MACRO_GATE_MASTER := ICGx8DC_ASAP7_75t_L
DM6_TILE_CLOCK_BUFFERS := BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L
DM6_HOLD_MISSED_ONLY := 1
dm6_hold_env = $(if $(DM6_HOLD_MISSED_ONLY),HOLD_REPAIR_MISSED_ONLY=1)
dm6_cts_env = $(dm6_hold_env) CTS_MACRO_GATE_LEVEL="$(DM6_MACRO_GATE_LEVEL)" \
  $(if $(DM6_MACRO_GATE_MASTER),CTS_MACRO_GATE_MASTER=$(DM6_MACRO_GATE_MASTER)) \
  $(if $(DM6_TILE_CLOCK_BUFFERS),TILE_CLOCK_BUFFERS="$(DM6_TILE_CLOCK_BUFFERS)")
$(DM6)/cts.odb: flow/top/cts.tcl $(DM6)/stitch.odb $(DM6_SESSION) $(SP_VIEWS)/dm_tile_FF.lib
	$(call logged,$(dm6_env) $(dm6_cts_env) $(LAYOUT) $<,$(DM6)/cts.log)
$(DM6)/route.odb: flow/top/route.tcl $(DM6)/cts.odb $(DM6_SESSION) $(SP_VIEWS)/dm_tile_FF.lib
	$(call logged,$(dm6_env) $(LAYOUT) $<,$(DM6)/route.log)
$(DM6)/eco.odb: flow/top/eco.tcl $(DM6)/route.odb $(DM6_SESSION) $(SP_VIEWS)/dm_tile_FF.lib
	$(call logged,$(dm6_env) $(dm6_hold_env) PORT_HOLD_MARGIN=$(SP_PORT_HOLD_MARGIN) REPAIR_SLEW_AFTER_HOLD=1 $(LAYOUT) $<,$(DM6)/eco.log)
$(DM6)/final.odb: flow/top/finish.tcl $(DM6)/eco.odb $(SP_TILE)/final.gds $(DM6_SESSION)
	$(call logged,$(dm6_env) KIT_VTS="$(SP_TOP_FILL_VTS)" TILE_GDS=$(SP_TILE)/final.gds $(LAYOUT) $<,$(DM6)/finish.log)
$(DM6)/route.spef: $(DM6)/route.odb ;
$(DM6)/eco.spef: $(DM6)/eco.odb ;
$(DM6)/final.def $(DM6)/final.gds $(DM6)/final.spef: $(DM6)/final.odb ;
$(DM6)/%.def: $(DM6)/%.odb ;

$(DM6)/reports/%/timing.done: flow/top/report.tcl $(DM6)/%.spef $(DM6_SESSION)
	for scene in func:SS func:FF shift:SS shift:FF; do \
	  mode=$${scene%:*}; corner=$${scene#*:}; \
	  $(call logged,$(dm6_env) STAGE=$* DM_MODE=$$mode CORNER=$$corner $(LAYOUT) $<,$(DM6)/report_$*_$${mode}_$$corner.log); \
	done; touch $@
$(DM6)/reports/%/summary.rpt: flow/top/report.tcl $(DM6)/%.odb $(DM6_SESSION)
	$(call logged,$(dm6_env) STAGE=$* $(LAYOUT) $<,$(DM6)/report_$*.log)
$(DM6)/reports/%.png: flow/top/image.tcl $(DM6)/%.def flow/top/load.tcl
	$(call logged,$(dm6_env) KIT_VTS="$(SP_TOP_FILL_VTS)" STAGE=$* $(PICTURE) $<,$(DM6)/image_$*.log)
doc/images/gokarna_dm6.png: $(DM6)/reports/final.png
	mkdir -p $(@D)
	magick $< -resize 1000x -colors 32 $@

dm6-synth: $(DM6)/synth/gokarna_dm.v
dm6-floorplan: $(DM6)/reports/pdn.png
dm6-bumps: signoff/gokarna_dm6.power.toml
dm6-ir: $(DM6)/ir/VSS.voltage.csv
dm6-place: $(DM6)/reports/place/summary.rpt $(DM6)/reports/place.png
dm6-final: $(DM6)/final.gds $(DM6)/reports/final/timing.done doc/images/gokarna_dm6.png

DM6_SIGNOFF_OUT ?= $(DM6)/signoff-full
dm6-signoff: $(DM6)/final.def $(DM6)/final.gds
	signoff run signoff/gokarna_dm6.toml -j $(THREADS) $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY)) $(DM6_SIGNOFF_FLAGS) \
	  --out $(DM6_SIGNOFF_OUT) > $(DM6_SIGNOFF_OUT).log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|SIGNOFF)' $(DM6_SIGNOFF_OUT).log; exit $$status

# The derivative's bench on release 1.4's RTL, which has eight candidates, must fail in the id run at the
# first CAND_EN read after the fabric reset.
DM6_BEFORE := $(DM6_WORK)/before
$(DM6_BEFORE)/applied: $(ID_SRC)/applied dm6/bench.patch
	rm -rf $(DM6_BEFORE)
	mkdir -p $(DM6_BEFORE)
	cp -r $(ID_SRC)/tb $(DM6_BEFORE)/
	patch -d $(DM6_BEFORE) -p1 --forward --no-backup-if-mismatch < dm6/bench.patch
	touch $@

.PHONY: dm6-bench-before
dm6-bench-before: $(DM6_BEFORE)/applied
	$(EXPECT) fail dm6-bench-before $(DM6_BEFORE)/expect.log 'check failed in id: read of 004 returned 000000ff, expected 0000003f' \
	  $(ID_MAKE) id-run ID_RUN=id ID_RTL=$(ID_SRC) ID_TB=$(DM6_BEFORE) ID_OUT=$(DM6_BEFORE)/run
	@echo "PASS dm6-bench-before: the id run fails on release 1.4 at its CAND_EN reset read as expected"

# the project's checks on the derivative
.PHONY: dm6-netlist dm6-chains dm6-vt dm6-budget dm6-spares dm6-checks dm6-views dm6-release dm6-handoff dm6-all

# six tiles and scan ports of two per tile in the synthesized netlist; release 1.4's must fail
dm6-netlist: $(DM6)/synth/gokarna_dm.v $(SP_TOP)/synth/gokarna_dm.v checks/netlist_shape.py
	python3 checks/netlist_shape.py $< --top gokarna_dm --instances dm_tile 6 --port scan_in 12 --port scan_out 12
	$(EXPECT) fail dm6-netlist-eight $(DM6)/netlist_eight.log 'FAIL netlist shape: 8 instances of dm_tile, 6 expected' \
	  python3 checks/netlist_shape.py $(SP_TOP)/synth/gokarna_dm.v --top gokarna_dm --instances dm_tile 6 \
	  --port scan_in 12 --port scan_out 12

dm6-chains: $(DM6)/final.def $(SP_TILE)/final.def
	python3 checks/chains.py $(DM6)/final.def --liberty $(SP_SS_LIBS) \
	  $(MEMORY_LIB) --chains 12 --block dm_tile=$(SP_TILE)/final.def
dm6-vt: $(DM6)/final.def $(SP_TILE)/final.def
	python3 checks/vt_mix.py $(DM6)/final.def
	python3 checks/vt_mix.py $(DM6)/final.def --block dm_tile=$(SP_TILE)/final.def

# spare map with each release bit, the budget at placement, and a release bit whose tie was moved away
DM6_BUDGET := 380 40
DM6_RELEASE_BITS := u_ahb.id_bit*.u_id_bit
dm6-budget: $(DM6)/place.def checks/spares.py
	python3 checks/spares.py $(DM6)/place.def $(addprefix --lef ,$(SP_MAP_LEFS)) --max-distance 40 \
	  --release-bits "$(DM6_RELEASE_BITS)" --budget $(DM6_BUDGET)
dm6-spares: $(DM6)/final.def checks/spares.py tests/spares/move_cell.py
	python3 checks/spares.py $(DM6)/final.def $(addprefix --lef ,$(SP_MAP_LEFS)) --max-distance 40 \
	  --release-bits "$(DM6_RELEASE_BITS)" --map $(DM6)/spares.tsv
	python3 tests/spares/move_cell.py $(DM6)/final.def $(DM6)/release_bit_far.def \
	  --cell 'u_ahb.id_bit\[1\].u_id_bit.u_tiehi' --at 200000 60000
	$(EXPECT) fail dm6-release-bit-far $(DM6)/release_bit_far.log \
	  'FAIL spares release bits: a tie of u_ahb.id_bit\[1\].u_id_bit is [0-9.]+ um from its gate' \
	  python3 checks/spares.py $(DM6)/release_bit_far.def $(addprefix --lef ,$(SP_MAP_LEFS)) \
	  --release-bits "$(DM6_RELEASE_BITS)"

# the checks of the top on this build's layout, the base tile, the derivative's sources and bench, with its
# placement table, tile count and chain count
DM6_CHECKS = CHECK_TOP=$(DM6) CHECK_SDC=sdc/gokarna_dm.sdc TILE_FINAL=$(SP_TILE)/final \
  TILE_VIEWS=$(SP_VIEWS) FLAT=$(DM6)/flat POWER=$(DM6)/power POWER_PERIOD=1 \
  CROSSINGS=$(DM6)/crossings PORTS=$(DM6)/ports RESET_X=$(DM6)/reset_x \
  RESET_X_RTL="$(patsubst rtl/%,$(DM6_SRC)/rtl/%,$(DESIGN_RTL)) $(DM6_SRC)/rtl/dm_id_bit.sv" \
  BENCH="$(DM6_BENCH)" KIT_VTS="$(SP_VTS)" CHECK_PLACEMENT=$(DM6_PLACEMENT) CHECK_TILES=6 \
  BENCH_DEFINES=-DDM_CHAINS=12
dm6-checks: $(DM6_SRC)/applied
	$(MAKE) dm6-netlist dm6-chains dm6-vt dm6-budget dm6-spares
	$(MAKE) check-floorplan clock-crossings port-timing flat-timing reset-x $(DM6_CHECKS)
	$(EXPECT) fail dm6-floorplan-eight $(DM6)/floorplan_eight.log 'FAIL tile orientation: .*wrong: .*u_tile_3' \
	  python3 flow/check_floorplan.py --top $(DM6)/final.def --tile $(SP_TILE)/final.def \
	  --tile-lef $(SP_VIEWS)/dm_tile.lef --placement flow/top/tiles.tsv
	$(MAKE) power-ratios shift-power $(DM6_CHECKS)
	$(MAKE) hold-groups HOLD_TOP=$(DM6) HOLD_VIEWS=$(SP_VIEWS) HOLD_VTS="$(SP_VTS)"

# timing views and abstract of the derivative's top, each corner in a session of its own
$(DM6)/views/gokarna_dm.lef: $(DM6)/views/gokarna_dm_SS.lib ;
$(DM6)/views/gokarna_dm_%.lib: flow/top/views.tcl $(DM6)/final.odb $(DM6)/final.spef $(DM6_SESSION)
	mkdir -p $(@D)
	$(call logged,$(dm6_env) CORNER=$* TIMING_VIEWS=1 $(LAYOUT) $<,$(@D)/views_$*.log)
	sed -i '1{/generated-by:/d}' $@ $(if $(filter SS,$*),$(@D)/gokarna_dm.lef)
dm6-views: $(DM6)/views/gokarna_dm.lef $(DM6)/views/gokarna_dm_SS.lib $(DM6)/views/gokarna_dm_TT.lib \
  $(DM6)/views/gokarna_dm_FF.lib

# from RTL to the derivative's sign-off, checks and views; DM6_SIGNOFF_FLAGS=--record renews its rows of
# runs/signoff.csv
dm6-all:
	$(MAKE) dm6-final
	$(MAKE) dm6-signoff
	$(MAKE) dm6-checks
	$(MAKE) dm6-views
dm6-release:
	$(MAKE) dm6-signoff DM6_SIGNOFF_FLAGS=--release DM6_SIGNOFF_OUT=$(DM6)/signoff-release

# hand-off of release 1.5: the derivative's top with the base tile's views beside it, as in release 1.4's base
DM6_HANDOFF := build/handoff-1.5
DM6_TOP_HANDOFF := $(DM6)/final.gds $(DM6)/flat/gokarna_dm.v $(DM6)/views/gokarna_dm.lef sdc/gokarna_dm.sdc
dm6-handoff: dm6-views dm6-spares $(call handoff_signoff,$(DM6_SIGNOFF_OUT))
	test -f $(SP_HANDOFF)/SHA256SUMS || $(MAKE) spare-handoff
	$(MAKE) $(DM6)/flat/gokarna_dm.v $(DM6_CHECKS)
	rm -rf $(DM6_HANDOFF)
	mkdir -p $(DM6_HANDOFF)
	cp -r $(SP_HANDOFF)/dm_tile $(DM6_HANDOFF)/
	$(call handoff_copy,$(DM6_SIGNOFF_OUT),$(DM6_HANDOFF)/gokarna_dm,$(DM6_TOP_HANDOFF))
	cp $(DM6)/views/gokarna_dm_*.lib $(DM6_HANDOFF)/gokarna_dm/lib/
	cp $(DM6)/spares.tsv $(DM6_HANDOFF)/gokarna_dm/spares.tsv
	cd $(DM6_HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $$(wc -l < $(DM6_HANDOFF)/SHA256SUMS) files of release 1.5 in $(DM6_HANDOFF)"
