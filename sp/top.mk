# Release 1.6's top: release 1.4's outline and pins with each library copy in one fakeram7_256x32 on clk, on the
# base tile of release 1.4 as a hard macro, in build/top_sp. Its sources come from sp/sp.mk.

SPM_SDC := sdc/gokarna_dm_sp.sdc
SPM_TOP_RTL := $(patsubst rtl/%,$(SPM_SRC)/rtl/%,$(TOP_RTL)) $(SPM_SRC)/rtl/dm_id_bit.sv
SPM_MEMORY_LIB := $(FLOW_HOME)/platforms/asap7/$(call memory_row,$(SPM_MEMORY),3)
SPM_MACRO_LIBS := $(SPM_MEMORY_LIB) $(SP_VIEWS)/dm_tile_SS.lib
SPM_SESSION := flow/common/kit.tcl flow/common/scan.tcl flow/top/load.tcl flow/top/memories.tsv \
  $(SP_VIEWS)/dm_tile.lef $(SP_VIEWS)/dm_tile_SS.lib $(SPM_SDC)
$(SPM_TOP_RTL): $(SPM_SRC)/applied ;
# the release bits of ID, each a kit gate between its own two ties
SPM_KEEP := u_ahb.id_bit*
SPM_ANCHORS := u_ahb.id_bit*.u_gate
spm_env = BUILD_DIR=$(SPM) TILE_VIEWS=$(SP_VIEWS) NETLIST=$(SPM)/synth/gokarna_dm.v SDC_FILE=$(SPM_SDC) \
  DM_MODE=func MEMORY=$(SPM_MEMORY)

.PHONY: sp-synth sp-floorplan sp-ir sp-place sp-final sp-signoff

$(SPM)/synth/gokarna_dm.v: $(SPM_SRC)/applied $(SPM_SDC) tools/synth.tcl flow/common/kit.tcl $(SP_VIEWS)/dm_tile_SS.lib
	mkdir -p $(@D)
	$(call logged,DM_MODE=func MACRO_LIBS="$(SPM_MACRO_LIBS)" $(SYNTHESIZE) gokarna_dm $(SPM_SDC) $(@D) $(SPM_TOP_RTL),$(@D)/synth.log)

# release 1.4's floorplan, with the bay derived from the memory's width
$(SPM)/floorplan.odb: flow/top/floorplan.tcl $(SPM)/synth/gokarna_dm.v $(SPM_SESSION)
	mkdir -p $(SPM)/reports
	$(call logged,$(spm_env) KEEP_INSTS="$(SPM_KEEP)" $(LAYOUT) $<,$(SPM)/floorplan.log)
$(SPM)/pdn.odb: flow/top/pdn.tcl $(SPM)/floorplan.odb $(SPM_SESSION)
	$(call logged,$(spm_env) $(LAYOUT) $<,$(SPM)/pdn.log)
$(SPM)/scan_swap.odb: flow/top/scan_swap.tcl $(SPM)/pdn.odb $(SPM_SESSION)
	$(call logged,$(spm_env) $(LAYOUT) $<,$(SPM)/scan_swap.log)

# the bumps from the derivative's grid, which must be release 1.4's, and the drop on the floorplanned grid at TT
$(SPM)/power_sources.toml: flow/top/bumps.tcl $(SPM)/pdn.def $(SPM_SESSION) signoff/gokarna_dm.power.toml
	$(call logged,$(spm_env) $(LAYOUT) $<,$(SPM)/bumps.log)
	cmp $@ signoff/gokarna_dm.power.toml || { echo "FAIL sp-bumps: the grid's bumps differ from release 1.4's"; exit 1; }
$(SPM)/ir/VSS.voltage.csv: flow/top/ir.tcl $(SPM)/pdn.def $(SPM)/power_sources.toml $(SPM_SESSION)
	$(call logged,$(spm_env) $(IR_DROP) $<,$(SPM)/ir.log)
	grep -A9 "IR report" $(SPM)/ir.log

# the islands of release 1.4's base, with the index and result pins counted as in release 1.5, so that the port
# buffers at the west and east edges stay within 40 um of an island; the release bits' ties beside their gates
SPM_ISLANDS := --islands spine=16 --port-points "in_*" --port-points "out_*" \
  --region "register=6:u_ahb.*,port:hrdata*,port:hresp,port:hreadyout"
$(SPM)/global_place.odb: flow/top/global_place.tcl $(SPM)/scan_swap.odb $(SPM_SESSION) \
  flow/spare/islands.py flow/spare/spares.tcl flow/spare/beside.tcl $(SP_KITS)
	$(call logged,$(spm_env) $(LAYOUT) $<,$(SPM)/global_place.log)
	$(call logged,python3 flow/spare/islands.py $(SPM)/global_place.def $(addprefix --lef ,$(call SP_LEFS,LVT SLVT)) \
	  $(SPM_ISLANDS) --out $(SPM)/islands.tsv,$(SPM)/islands.log)
	$(call logged,BUILD_DIR=$(SPM) SPARE_ISLANDS=$(SPM)/islands.tsv SPARE_KITS=$(SP_KITS) SPARE_VT=L \
	  $(LAYOUT) flow/spare/spares.tcl,$(SPM)/spares.log)
	$(call logged,BUILD_DIR=$(SPM) KEEP_ANCHORS="$(SPM_ANCHORS)" $(LAYOUT) flow/spare/beside.tcl,$(SPM)/beside.log)
$(SPM)/place.odb: flow/top/place.tcl $(SPM)/global_place.odb $(SPM_SESSION)
	$(call logged,$(spm_env) KEPT_OUTPUT_BUFFER=BUFx3_ASAP7_75t_SL $(LAYOUT) $<,$(SPM)/place.log)
$(SPM)/stitch.odb: flow/top/stitch.tcl $(SPM)/place.odb $(SP_TILE)/final.def $(SPM_SESSION)
	$(call logged,$(spm_env) TILE_DEF=$(SP_TILE)/final.def $(LAYOUT) $<,$(SPM)/stitch.log)
# Both memories on clk, each gate an ICGx8DC on the first net of the tree, so that the memory's clock comes
# ahead of the feeder's flops that launch into its 50 ps hold; two buffers in front of each tile's clock pin and
# no padding at ends that meet the hold margin, as in release 1.5.
SPM_MACRO_GATE_LEVEL := clk=8
SPM_MACRO_GATE_MASTER := ICGx8DC_ASAP7_75t_L
SPM_TILE_CLOCK_BUFFERS := BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L
spm_hold_env = HOLD_REPAIR_MISSED_ONLY=1
spm_cts_env = $(spm_hold_env) CTS_MACRO_GATE_LEVEL="$(SPM_MACRO_GATE_LEVEL)" \
  CTS_MACRO_GATE_MASTER=$(SPM_MACRO_GATE_MASTER) TILE_CLOCK_BUFFERS="$(SPM_TILE_CLOCK_BUFFERS)"
$(SPM)/cts.odb: flow/top/cts.tcl $(SPM)/stitch.odb $(SPM_SESSION) $(SP_VIEWS)/dm_tile_FF.lib
	$(call logged,$(spm_env) $(spm_cts_env) $(LAYOUT) $<,$(SPM)/cts.log)
$(SPM)/route.odb: flow/top/route.tcl $(SPM)/cts.odb $(SPM_SESSION) $(SP_VIEWS)/dm_tile_FF.lib
	$(call logged,$(spm_env) $(LAYOUT) $<,$(SPM)/route.log)
# No extra margin on the index inputs' hold: in this top the flat check reads those paths better than the
# top's own session does (in_index[21] at FF: +36.5 ps flat, +30.3 ps here, on the layout of commit ba50bed),
# and release 1.4's 20 ps gave each of the 24 index bits one hold buffer more than the flat check needs
# (runs/sp-3.rst). This file is a prerequisite so that a new margin redoes the stage.
SPM_PORT_HOLD_MARGIN := 0
$(SPM)/eco.odb: flow/top/eco.tcl $(SPM)/route.odb $(SPM_SESSION) $(SP_VIEWS)/dm_tile_FF.lib sp/top.mk
	$(call logged,$(spm_env) $(spm_hold_env) PORT_HOLD_MARGIN=$(SPM_PORT_HOLD_MARGIN) REPAIR_SLEW_AFTER_HOLD=1 $(LAYOUT) $<,$(SPM)/eco.log)
$(SPM)/final.odb: flow/top/finish.tcl $(SPM)/eco.odb $(SP_TILE)/final.gds $(SPM_SESSION)
	$(call logged,$(spm_env) KIT_VTS="$(SP_TOP_FILL_VTS)" TILE_GDS=$(SP_TILE)/final.gds $(LAYOUT) $<,$(SPM)/finish.log)
$(SPM)/route.spef: $(SPM)/route.odb ;
$(SPM)/eco.spef: $(SPM)/eco.odb ;
$(SPM)/final.def $(SPM)/final.gds $(SPM)/final.spef: $(SPM)/final.odb ;
$(SPM)/%.def: $(SPM)/%.odb ;

$(SPM)/reports/%/timing.done: flow/top/report.tcl $(SPM)/%.spef $(SPM_SESSION)
	for scene in func:SS func:FF shift:SS shift:FF; do \
	  mode=$${scene%:*}; corner=$${scene#*:}; \
	  $(call logged,$(spm_env) STAGE=$* DM_MODE=$$mode CORNER=$$corner $(LAYOUT) $<,$(SPM)/report_$*_$${mode}_$$corner.log); \
	done; touch $@
$(SPM)/reports/%/summary.rpt: flow/top/report.tcl $(SPM)/%.odb $(SPM_SESSION)
	$(call logged,$(spm_env) STAGE=$* $(LAYOUT) $<,$(SPM)/report_$*.log)
$(SPM)/reports/%.png: flow/top/image.tcl $(SPM)/%.def flow/top/load.tcl
	$(call logged,$(spm_env) KIT_VTS="$(SP_TOP_FILL_VTS)" STAGE=$* $(PICTURE) $<,$(SPM)/image_$*.log)
doc/images/gokarna_dm_sp.png: $(SPM)/reports/final.png
	mkdir -p $(@D)
	magick $< -resize 1200x -colors 32 $@

sp-synth: $(SPM)/synth/gokarna_dm.v
sp-floorplan: $(SPM)/reports/pdn.png
sp-ir: $(SPM)/ir/VSS.voltage.csv
sp-place: $(SPM)/reports/place/summary.rpt $(SPM)/reports/place.png
sp-final: $(SPM)/final.gds $(SPM)/reports/final/timing.done doc/images/gokarna_dm_sp.png

SPM_SIGNOFF_OUT ?= $(SPM)/signoff-full
sp-signoff: $(SPM)/final.def $(SPM)/final.gds
	signoff run signoff/gokarna_dm_sp.toml -j $(THREADS) $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY)) $(SPM_SIGNOFF_FLAGS) \
	  --out $(SPM_SIGNOFF_OUT) > $(SPM_SIGNOFF_OUT).log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|SIGNOFF)' $(SPM_SIGNOFF_OUT).log; exit $$status

# the project's checks on the derivative
.PHONY: sp-netlist sp-chains sp-vt sp-budget sp-spares sp-checks sp-views sp-footprint sp-release sp-handoff sp-all

# eight tiles, two single-port memories and sixteen chains in the synthesized netlist; release 1.4's must fail
sp-netlist: $(SPM)/synth/gokarna_dm.v $(SP_TOP)/synth/gokarna_dm.v checks/netlist_shape.py
	python3 checks/netlist_shape.py $< --top gokarna_dm --instances dm_tile 8 --instances $(SPM_MEMORY) 2 \
	  --port scan_in 16 --port scan_out 16
	$(EXPECT) fail sp-netlist-two-port $(SPM)/netlist_two_port.log 'FAIL netlist shape: 0 instances of $(SPM_MEMORY), 2 expected' \
	  python3 checks/netlist_shape.py $(SP_TOP)/synth/gokarna_dm.v --top gokarna_dm --instances dm_tile 8 \
	  --instances $(SPM_MEMORY) 2 --port scan_in 16 --port scan_out 16

sp-chains: $(SPM)/final.def $(SP_TILE)/final.def
	python3 checks/chains.py $(SPM)/final.def --liberty $(SP_SS_LIBS) \
	  $(SPM_MEMORY_LIB) --chains 16 --block dm_tile=$(SP_TILE)/final.def
sp-vt: $(SPM)/final.def $(SP_TILE)/final.def
	python3 checks/vt_mix.py $(SPM)/final.def
	python3 checks/vt_mix.py $(SPM)/final.def --block dm_tile=$(SP_TILE)/final.def

# spare map with each release bit, the budget of release 1.4's base at placement, and a release bit whose tie
# was moved away
SPM_RELEASE_BITS := u_ahb.id_bit*.u_id_bit
sp-budget: $(SPM)/place.def checks/spares.py
	python3 checks/spares.py $(SPM)/place.def $(addprefix --lef ,$(SP_MAP_LEFS)) --max-distance 40 \
	  --release-bits "$(SPM_RELEASE_BITS)" --budget $(SP_TOP_BUDGET)
sp-spares: $(SPM)/final.def checks/spares.py tests/spares/move_cell.py
	python3 checks/spares.py $(SPM)/final.def $(addprefix --lef ,$(SP_MAP_LEFS)) --max-distance 40 \
	  --release-bits "$(SPM_RELEASE_BITS)" --map $(SPM)/spares.tsv
	python3 tests/spares/move_cell.py $(SPM)/final.def $(SPM)/release_bit_far.def \
	  --cell 'u_ahb.id_bit\[1\].u_id_bit.u_tiehi' --at 300000 60000
	$(EXPECT) fail sp-release-bit-far $(SPM)/release_bit_far.log \
	  'FAIL spares release bits: a tie of u_ahb.id_bit\[1\].u_id_bit is [0-9.]+ um from its gate' \
	  python3 checks/spares.py $(SPM)/release_bit_far.def $(addprefix --lef ,$(SP_MAP_LEFS)) \
	  --release-bits "$(SPM_RELEASE_BITS)"

# the checks of the top on this build's layout, the base tile, the derivative's sources, bench and memory
SPM_BENCH := $(SPM_SRC)/tb/gokarna_dm_ref_pkg.sv $(SPM_SRC)/tb/gokarna_dm_tb.sv
SPM_CHECKS = CHECK_TOP=$(SPM) CHECK_SDC=$(SPM_SDC) TILE_FINAL=$(SP_TILE)/final \
  TILE_VIEWS=$(SP_VIEWS) FLAT=$(SPM)/flat POWER=$(SPM)/power POWER_PERIOD=1 \
  CROSSINGS=$(SPM)/crossings PORTS=$(SPM)/ports RESET_X=$(SPM)/reset_x \
  RESET_X_RTL="$(patsubst rtl/%,$(SPM_SRC)/rtl/%,$(DESIGN_RTL)) $(SPM_SRC)/rtl/dm_id_bit.sv" \
  BENCH="$(SPM_BENCH)" KIT_VTS="$(SP_VTS)" MEMORY=$(SPM_MEMORY) BENCH_DEFINES=-DDM_WORD_LIBRARY
# the plan's hold ceilings by endpoint group
SPM_HOLD_CEILINGS := u_lib_* {both memories *}=10; {flop D clk}=190; {flop D hclk}=70; {flop SI *}=120; \
  {tile inputs} {output ports} other=50; total=400
sp-checks: $(SPM_SRC)/applied
	$(MAKE) sp-netlist sp-chains sp-vt sp-budget sp-spares
	$(MAKE) check-floorplan clock-crossings port-timing flat-timing reset-x $(SPM_CHECKS)
	$(MAKE) power-ratios shift-power $(SPM_CHECKS)
	$(MAKE) hold-groups HOLD_TOP=$(SPM) HOLD_VIEWS=$(SP_VIEWS) HOLD_VTS="$(SP_VTS)" CHECK_SDC=$(SPM_SDC) MEMORY=$(SPM_MEMORY) \
	  HOLD_SKIP_GROUP="flop D hclk" HOLD_CEILINGS="$(SPM_HOLD_CEILINGS)"

# timing views and abstract of the derivative's top, each corner in a session of its own
$(SPM)/views/gokarna_dm.lef: $(SPM)/views/gokarna_dm_SS.lib ;
$(SPM)/views/gokarna_dm_%.lib: flow/top/views.tcl $(SPM)/final.odb $(SPM)/final.spef $(SPM_SESSION)
	mkdir -p $(@D)
	$(call logged,$(spm_env) CORNER=$* TIMING_VIEWS=1 $(LAYOUT) $<,$(@D)/views_$*.log)
	sed -i '1{/generated-by:/d}' $@ $(if $(filter SS,$*),$(@D)/gokarna_dm.lef)
sp-views: $(SPM)/views/gokarna_dm.lef $(SPM)/views/gokarna_dm_SS.lib $(SPM)/views/gokarna_dm_TT.lib \
  $(SPM)/views/gokarna_dm_FF.lib

# The top's abstract has the outline and signal pins of release 1.4's, and so of release 1.0's. The taller
# memories cover rows whose M1 and M2 rails release 1.4's abstract shows at the west edge, so the supply pins
# may lose those shapes and gain none; compared the other way round, they must fail.
sp-footprint: $(SPM)/views/gokarna_dm.lef $(SP_TOP)/views/gokarna_dm.lef checks/lef_footprint.py
	python3 checks/lef_footprint.py $(SP_TOP)/views/gokarna_dm.lef $(SPM)/views/gokarna_dm.lef --macro gokarna_dm \
	  --supply-subset
	$(EXPECT) fail sp-footprint-supply-added $(SPM)/views/footprint_reversed.log \
	  'FAIL lef_footprint: .* differs from .* in 2 places' \
	  python3 checks/lef_footprint.py $(SPM)/views/gokarna_dm.lef $(SP_TOP)/views/gokarna_dm.lef --macro gokarna_dm \
	  --supply-subset

# from RTL to the derivative's sign-off, checks and views; SPM_SIGNOFF_FLAGS=--record renews its rows of
# runs/signoff.csv. The footprint reads release 1.4's abstract, so make signoff checks it after its streams.
sp-all:
	$(MAKE) sp-final
	$(MAKE) sp-signoff
	$(MAKE) sp-checks
	$(MAKE) sp-views
sp-release:
	$(MAKE) sp-signoff SPM_SIGNOFF_FLAGS=--release SPM_SIGNOFF_OUT=$(SPM)/signoff-release

# hand-off of release 1.6: the derivative's top with the base tile's views beside it
SPM_HANDOFF := build/handoff-1.6
SPM_TOP_HANDOFF := $(SPM)/final.gds $(SPM)/flat/gokarna_dm.v $(SPM)/views/gokarna_dm.lef $(SPM_SDC)
sp-handoff: sp-views sp-spares $(call handoff_signoff,$(SPM_SIGNOFF_OUT))
	test -f $(SP_HANDOFF)/SHA256SUMS || $(MAKE) spare-handoff
	$(MAKE) $(SPM)/flat/gokarna_dm.v $(SPM_CHECKS)
	rm -rf $(SPM_HANDOFF)
	mkdir -p $(SPM_HANDOFF)
	cp -r $(SP_HANDOFF)/dm_tile $(SPM_HANDOFF)/
	$(call handoff_copy,$(SPM_SIGNOFF_OUT),$(SPM_HANDOFF)/gokarna_dm,$(SPM_TOP_HANDOFF))
	cp $(SPM)/views/gokarna_dm_*.lib $(SPM_HANDOFF)/gokarna_dm/lib/
	cp $(SPM)/spares.tsv $(SPM_HANDOFF)/gokarna_dm/spares.tsv
	cd $(SPM_HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $$(wc -l < $(SPM_HANDOFF)/SHA256SUMS) files of release 1.6 in $(SPM_HANDOFF)"
