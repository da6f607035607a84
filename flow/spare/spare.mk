# Release 1.4: release 1.3 laid out again with spare-cell islands at both levels, for metal-only changes, with
# the ID register and the channel's mend in its sources. The settings, outline and pins of release 1.3; the
# islands go in after global placement, ahead of legalization and every repair. Its builds and tile views have
# folders of their own.

SP_TILE := build/tile_spare
SP_TOP := build/top_spare
SP_VIEWS := views/spare
SP_KITS := flow/spare/kits.tsv

# release 1.3's settings
SP_VTS := RVT LVT SLVT
SP_CTS_LEAF_MASTER := BUFx4_ASAP7_75t_R
SP_CTS_GATE_VT := R
SP_RECOVER_POWER := 100

$(SP_TILE)/%: DESIGN = dm_tile
$(SP_TILE)/%: SDC = sdc/dm_tile.sdc
$(SP_TILE)/%: export KIT_VTS = $(SP_VTS)
$(SP_TILE)/%: export CTS_LEAF_MASTER = $(SP_CTS_LEAF_MASTER)
$(SP_TILE)/%: export CTS_GATE_VT = $(SP_CTS_GATE_VT)
$(SP_TILE)/%: export RECOVER_POWER = $(SP_RECOVER_POWER)

.PHONY: spare-tile-synth spare-tile-place spare-tile-cts spare-tile-final spare-tile-views spare-tile-handoff spare-tile-signoff

$(SP_TILE)/synth/netlist.done: $(TILE_RTL) sdc/dm_tile.sdc tools/synth.tcl flow/common/kit.tcl
	mkdir -p $(@D)
	$(call logged,$(SYNTHESIZE) dm_tile sdc/dm_tile.sdc $(@D) $(TILE_RTL),$(@D)/synth.log)
	cp sdc/dm_tile.sdc $(@D)/dm_tile.sdc
	touch $@

# the floorplan of the 1.0 GHz tile with every signal pin where release 1.0's abstract has it
$(SP_TILE)/floorplan.odb: flow/tile/floorplan.tcl $(SP_TILE)/synth/netlist.done views/dm_tile.lef $(SESSION)
	$(call logged,DESIGN=dm_tile BUILD_DIR=$(SP_TILE) SDC_FILE=sdc/dm_tile.sdc NETLIST=$(SP_TILE)/synth/dm_tile.v \
	  TILE_PINS_LEF=views/dm_tile.lef $(LAYOUT) $<,$(SP_TILE)/floorplan.log)

# islands where the logic lies after global placement, twelve of them, in RVT like the cells around them
SP_LEFS = $(shell echo 'source flow/common/kit.tcl; puts $$kit_cell_lefs' | KIT_VTS="$(1)" tclsh)
SP_TILE_ISLANDS := --islands tile=12
$(SP_TILE)/global_place.odb: flow/tile/global_place.tcl $(SP_TILE)/scan_swap.odb flow/common/scan.tcl $(SESSION) \
  flow/spare/islands.py flow/spare/spares.tcl $(SP_KITS)
	$(call logged,DESIGN=dm_tile BUILD_DIR=$(SP_TILE) SDC_FILE=sdc/dm_tile.sdc NETLIST=$(SP_TILE)/synth/dm_tile.v \
	  $(LAYOUT) $<,$(SP_TILE)/global_place.log)
	$(call logged,python3 flow/spare/islands.py $(SP_TILE)/global_place.def $(addprefix --lef ,$(call SP_LEFS,$(SP_VTS))) \
	  $(SP_TILE_ISLANDS) --out $(SP_TILE)/islands.tsv,$(SP_TILE)/islands.log)
	$(call logged,BUILD_DIR=$(SP_TILE) SPARE_ISLANDS=$(SP_TILE)/islands.tsv SPARE_KITS=$(SP_KITS) SPARE_VT=R \
	  $(LAYOUT) flow/spare/spares.tcl,$(SP_TILE)/spares.log)

spare-tile-synth: $(SP_TILE)/synth/netlist.done
spare-tile-place: $(SP_TILE)/reports/place/summary.rpt
spare-tile-cts: $(SP_TILE)/cts.odb
spare-tile-final: $(SP_TILE)/final.gds $(SP_TILE)/reports/final/timing.done doc/images/dm_tile_spare.png

$(SP_TILE)/views/dm_tile.lef: $(SP_TILE)/views/dm_tile_SS.lib ;
$(SP_TILE)/views/dm_tile_%.lib: flow/tile/views.tcl $(SP_TILE)/final.odb $(SP_TILE)/final.spef sdc/dm_tile.sdc $(SESSION)
	mkdir -p $(@D)
	$(call logged,DESIGN=dm_tile BUILD_DIR=$(SP_TILE) SDC_FILE=sdc/dm_tile.sdc CORNER=$* TIMING_VIEWS=1 $(LAYOUT) $<,$(@D)/views_$*.log)
	sed -i '1{/generated-by:/d}' $@ $(if $(filter SS,$*),$(@D)/dm_tile.lef)
SP_TILE_VIEWS := $(SP_TILE)/views/dm_tile.lef $(SP_TILE)/views/dm_tile_SS.lib $(SP_TILE)/views/dm_tile_TT.lib \
  $(SP_TILE)/views/dm_tile_FF.lib
spare-tile-views: $(SP_TILE_VIEWS)
spare-tile-handoff: $(SP_TILE_VIEWS)
	mkdir -p $(SP_VIEWS)
	cp $^ $(SP_VIEWS)/

doc/images/dm_tile_spare.png: flow/tile/image.tcl $(SP_TILE)/final.def
	$(call logged,KIT_VTS="$(SP_VTS)" BUILD_DIR=$(SP_TILE) STAGE=final $(PICTURE) $<,$(SP_TILE)/image_final.log)
	mkdir -p $(@D)
	magick $(SP_TILE)/reports/final.png -resize 1000x -colors 32 $@

SP_TILE_SIGNOFF_OUT ?= $(SP_TILE)/signoff-full
spare-tile-signoff: $(SP_TILE)/final.def $(SP_TILE)/final.gds
	signoff run signoff/dm_tile_spare.toml -j $(THREADS) $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY)) $(SP_SIGNOFF_FLAGS) \
	  --out $(SP_TILE_SIGNOFF_OUT) > $(SP_TILE_SIGNOFF_OUT).log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|SIGNOFF)' $(SP_TILE_SIGNOFF_OUT).log; exit $$status

# each memory's clock gate one buffer nearer the root than the leaf that it was taken from
SP_MACRO_GATE_LEVEL := 1

# the top: release 1.4's sources (release 1.3's with the ID register of id/rtl.patch) with the channel's mend,
# synthesized with the base tile's views
SPARE_SRC := $(SP_TOP)/src
SP_TOP_RTL := $(patsubst rtl/%,$(SPARE_SRC)/rtl/%,$(TOP_RTL))
SP_BENCH := $(SPARE_SRC)/tb/gokarna_dm_ref_pkg.sv $(SPARE_SRC)/tb/gokarna_dm_tb.sv

$(SPARE_SRC)/applied: $(ID_SRC)/applied chan/rtl.patch chan/bench.patch
	rm -rf $(SPARE_SRC)
	mkdir -p $(SPARE_SRC)
	cp -r $(ID_SRC)/rtl $(ID_SRC)/tb $(SPARE_SRC)/
	for patch in chan/rtl.patch chan/bench.patch; do \
	  patch -d $(SPARE_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@
$(SP_TOP_RTL) $(SP_BENCH): $(SPARE_SRC)/applied ;
.PHONY: spare-src
spare-src: $(SPARE_SRC)/applied
SP_TOP_MACRO_LIBS = $(MEMORY_LIB) $(SP_VIEWS)/dm_tile_SS.lib
SP_TOP_SESSION := flow/common/kit.tcl flow/common/scan.tcl flow/top/load.tcl $(MEMORY_SESSION) $(SP_VIEWS)/dm_tile.lef \
  $(SP_VIEWS)/dm_tile_SS.lib sdc/gokarna_dm.sdc
sp_top_env = BUILD_DIR=$(SP_TOP) TILE_VIEWS=$(SP_VIEWS) NETLIST=$(SP_TOP)/synth/gokarna_dm.v \
  SDC_FILE=sdc/gokarna_dm.sdc DM_MODE=func

.PHONY: spare-top-synth spare-top-place spare-top-final spare-top-signoff spare-top-views

$(SP_TOP)/synth/gokarna_dm.v: $(SPARE_SRC)/applied sdc/gokarna_dm.sdc tools/synth.tcl flow/common/kit.tcl \
  $(SP_VIEWS)/dm_tile_SS.lib
	mkdir -p $(@D)
	$(call logged,DM_MODE=func MACRO_LIBS="$(SP_TOP_MACRO_LIBS)" $(SYNTHESIZE) gokarna_dm sdc/gokarna_dm.sdc $(@D) $(SP_TOP_RTL),$(@D)/synth.log)

$(SP_TOP)/floorplan.odb: flow/top/floorplan.tcl $(SP_TOP)/synth/gokarna_dm.v $(SP_TOP_SESSION)
	mkdir -p $(SP_TOP)/reports
	$(call logged,$(sp_top_env) $(LAYOUT) $<,$(SP_TOP)/floorplan.log)
$(SP_TOP)/pdn.odb: flow/top/pdn.tcl $(SP_TOP)/floorplan.odb $(SP_TOP_SESSION)
	$(call logged,$(sp_top_env) $(LAYOUT) $<,$(SP_TOP)/pdn.log)
$(SP_TOP)/scan_swap.odb: flow/top/scan_swap.tcl $(SP_TOP)/pdn.odb $(SP_TOP_SESSION)
	$(call logged,$(sp_top_env) $(LAYOUT) $<,$(SP_TOP)/scan_swap.log)
# sixteen islands over the top's own logic in LVT, and six more of the register kit among the register block's
# flops and the cells that drive its read data and response
SP_TOP_ISLANDS := --islands spine=16 --region "register=6:u_ahb.*,port:hrdata*,port:hresp,port:hreadyout"
$(SP_TOP)/global_place.odb: flow/top/global_place.tcl $(SP_TOP)/scan_swap.odb $(SP_TOP_SESSION) \
  flow/spare/islands.py flow/spare/spares.tcl $(SP_KITS)
	$(call logged,$(sp_top_env) $(LAYOUT) $<,$(SP_TOP)/global_place.log)
	$(call logged,python3 flow/spare/islands.py $(SP_TOP)/global_place.def $(addprefix --lef ,$(call SP_LEFS,LVT SLVT)) \
	  $(SP_TOP_ISLANDS) --out $(SP_TOP)/islands.tsv,$(SP_TOP)/islands.log)
	$(call logged,BUILD_DIR=$(SP_TOP) SPARE_ISLANDS=$(SP_TOP)/islands.tsv SPARE_KITS=$(SP_KITS) SPARE_VT=L \
	  $(LAYOUT) flow/spare/spares.tcl,$(SP_TOP)/spares.log)
$(SP_TOP)/place.odb: flow/top/place.tcl $(SP_TOP)/global_place.odb $(SP_TOP_SESSION)
	$(call logged,$(sp_top_env) $(LAYOUT) $<,$(SP_TOP)/place.log)
$(SP_TOP)/stitch.odb: flow/top/stitch.tcl $(SP_TOP)/place.odb $(SP_TILE)/final.def $(SP_TOP_SESSION)
	$(call logged,$(sp_top_env) TILE_DEF=$(SP_TILE)/final.def $(LAYOUT) $<,$(SP_TOP)/stitch.log)
$(SP_TOP)/cts.odb: flow/top/cts.tcl $(SP_TOP)/stitch.odb $(SP_TOP_SESSION) $(SP_VIEWS)/dm_tile_FF.lib
	$(call logged,$(sp_top_env) CTS_MACRO_GATE_LEVEL=$(SP_MACRO_GATE_LEVEL) $(LAYOUT) $<,$(SP_TOP)/cts.log)
$(SP_TOP)/route.odb: flow/top/route.tcl $(SP_TOP)/cts.odb $(SP_TOP_SESSION) $(SP_VIEWS)/dm_tile_FF.lib
	$(call logged,$(sp_top_env) $(LAYOUT) $<,$(SP_TOP)/route.log)
# the index inputs' hold with the margin that the flat check needs, and slew repaired after the hold buffers
# (runs/spare-1.rst)
SP_PORT_HOLD_MARGIN := 20
$(SP_TOP)/eco.odb: flow/top/eco.tcl $(SP_TOP)/route.odb $(SP_TOP_SESSION) $(SP_VIEWS)/dm_tile_FF.lib
	$(call logged,$(sp_top_env) PORT_HOLD_MARGIN=$(SP_PORT_HOLD_MARGIN) REPAIR_SLEW_AFTER_HOLD=1 $(LAYOUT) $<,$(SP_TOP)/eco.log)
# The tile's abstract covers its whole outline on the RVT implant layers too, so the top's filler needs that
# flavour's cells beside it. The flavours are given in the recipe alone, since make hands a target's own
# variables on to the stages that it rebuilds first.
SP_TOP_FILL_VTS := LVT SLVT RVT
$(SP_TOP)/final.odb: flow/top/finish.tcl $(SP_TOP)/eco.odb $(SP_TILE)/final.gds $(SP_TOP_SESSION)
	$(call logged,$(sp_top_env) KIT_VTS="$(SP_TOP_FILL_VTS)" TILE_GDS=$(SP_TILE)/final.gds $(LAYOUT) $<,$(SP_TOP)/finish.log)
$(SP_TOP)/route.spef: $(SP_TOP)/route.odb ;
$(SP_TOP)/eco.spef: $(SP_TOP)/eco.odb ;
$(SP_TOP)/final.def $(SP_TOP)/final.gds $(SP_TOP)/final.spef: $(SP_TOP)/final.odb ;
$(SP_TOP)/%.def: $(SP_TOP)/%.odb ;

$(SP_TOP)/reports/%/timing.done: flow/top/report.tcl $(SP_TOP)/%.spef $(SP_TOP_SESSION)
	for scene in func:SS func:FF shift:SS shift:FF; do \
	  mode=$${scene%:*}; corner=$${scene#*:}; \
	  $(call logged,$(sp_top_env) STAGE=$* DM_MODE=$$mode CORNER=$$corner $(LAYOUT) $<,$(SP_TOP)/report_$*_$${mode}_$$corner.log); \
	done; touch $@
$(SP_TOP)/reports/%/summary.rpt: flow/top/report.tcl $(SP_TOP)/%.odb $(SP_TOP_SESSION)
	$(call logged,$(sp_top_env) STAGE=$* $(LAYOUT) $<,$(SP_TOP)/report_$*.log)
$(SP_TOP)/reports/%.png: flow/top/image.tcl $(SP_TOP)/%.def flow/top/load.tcl
	$(call logged,$(sp_top_env) KIT_VTS="$(SP_TOP_FILL_VTS)" STAGE=$* $(PICTURE) $<,$(SP_TOP)/image_$*.log)
doc/images/gokarna_dm_spare.png: $(SP_TOP)/reports/final.png
	mkdir -p $(@D)
	magick $< -resize 1200x -colors 32 $@

spare-top-synth: $(SP_TOP)/synth/gokarna_dm.v
spare-top-place: $(SP_TOP)/reports/place/summary.rpt $(SP_TOP)/reports/place.png
spare-top-final: $(SP_TOP)/final.gds $(SP_TOP)/reports/final/timing.done doc/images/gokarna_dm_spare.png

SP_TOP_SIGNOFF_OUT ?= $(SP_TOP)/signoff-full
spare-top-signoff: $(SP_TOP)/final.def $(SP_TOP)/final.gds
	signoff run signoff/gokarna_dm_spare.toml -j $(THREADS) $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY)) $(SP_SIGNOFF_FLAGS) \
	  --out $(SP_TOP_SIGNOFF_OUT) > $(SP_TOP_SIGNOFF_OUT).log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|SIGNOFF)' $(SP_TOP_SIGNOFF_OUT).log; exit $$status

$(SP_TOP)/views/gokarna_dm.lef: $(SP_TOP)/views/gokarna_dm_SS.lib ;
$(SP_TOP)/views/gokarna_dm_%.lib: flow/top/views.tcl $(SP_TOP)/final.odb $(SP_TOP)/final.spef $(SP_TOP_SESSION)
	mkdir -p $(@D)
	$(call logged,$(sp_top_env) CORNER=$* TIMING_VIEWS=1 $(LAYOUT) $<,$(@D)/views_$*.log)
	sed -i '1{/generated-by:/d}' $@ $(if $(filter SS,$*),$(@D)/gokarna_dm.lef)
spare-top-views: $(SP_TOP)/views/gokarna_dm.lef $(SP_TOP)/views/gokarna_dm_SS.lib \
  $(SP_TOP)/views/gokarna_dm_TT.lib $(SP_TOP)/views/gokarna_dm_FF.lib

# the project's checks on the base
.PHONY: spare-tile-checks spare-tile-scan-flush spare-tile-equiv spare-top-chains spare-vt spare-checks spare-footprint spare-signoff \
  spare-signoff-tile spare-signoff-top \
  spare-release spare-handoff

# gating share, Vt mix and chains of the placed tile, its chains flushed at 100 MHz, and its netlist after
# global placement proved equal to the RTL
SP_TILE_CHECKS := $(SP_TILE)/checks
SP_TILE_EQUIV := $(SP_TILE)/equiv
SP_SS_LIBS = $(shell echo 'source flow/common/kit.tcl; puts [kit_libs SS]' | KIT_VTS="$(SP_VTS)" tclsh)
$(SP_TILE)/place.def: $(SP_TILE)/place.odb ;
$(SP_TILE_CHECKS)/place.v: checks/write_netlist.tcl $(SP_TILE)/place.odb
	mkdir -p $(@D)
	$(call logged,BUILD_DIR=$(SP_TILE) STAGE=place NETLIST_OUT=$@ $(LAYOUT) $<,$(SP_TILE_CHECKS)/write_netlist.log)
spare-tile-checks: $(SP_TILE_CHECKS)/place.v $(SP_TILE)/place.def $(SP_TILE)/final.def
	python3 checks/gating.py $(SP_TILE_CHECKS)/place.v --liberty $(SP_SS_LIBS)
	python3 checks/vt_mix.py $(SP_TILE)/final.def
	python3 checks/chains.py $(SP_TILE)/place.def --liberty $(SP_SS_LIBS) --chains 2
spare-tile-scan-flush: $(SP_TILE_CHECKS)/place.v
	python3 checks/scan_flush.py $< --liberty $(SP_SS_LIBS) --work $(SP_TILE)/scan_flush --clock clk --chains 2 \
	  --jobs $(THREADS)
$(SP_TILE_EQUIV)/global_place.v: checks/write_netlist.tcl $(SP_TILE)/global_place.odb
	mkdir -p $(@D)
	$(call logged,BUILD_DIR=$(SP_TILE) STAGE=global_place DROP_PORTS=scan_out NETLIST_OUT=$@ $(LAYOUT) $<,$(SP_TILE_EQUIV)/write_netlist.log)
$(SP_TILE_EQUIV)/verdict.txt: $(SP_TILE_EQUIV)/global_place.v $(SP_TILE)/synth/netlist.done $(TILE_RTL) \
  sdc/dm_tile.sdc tools/equiv.sh tools/equiv_stages.tcl tools/equiv_dm_tile.yaml
	$(EQUIV_PROVE) $(SP_TILE_EQUIV) dm_tile sdc/dm_tile.sdc $< $(SP_TILE)/synth/dm_tile.v $(TILE_RTL) > $@.log 2>&1; \
	  status=$$?; cat $@.log; test $$status -eq 0 && mv $@.log $@
spare-tile-equiv: $(SP_TILE_EQUIV)/verdict.txt

# the sixteen chains of the routed top through the tile's own, and the Vt mix of the top alone and of the whole
# block with the eight tiles
spare-top-chains: $(SP_TOP)/final.def $(SP_TILE)/final.def
	python3 checks/chains.py $(SP_TOP)/final.def --liberty $(SP_SS_LIBS) \
	  $(MEMORY_LIB) --chains 16 --block dm_tile=$(SP_TILE)/final.def
spare-vt: $(SP_TOP)/final.def $(SP_TILE)/final.def
	python3 checks/vt_mix.py $(SP_TILE)/final.def
	python3 checks/vt_mix.py $(SP_TOP)/final.def
	python3 checks/vt_mix.py $(SP_TOP)/final.def --block dm_tile=$(SP_TILE)/final.def

# the checks of the top on this build's layout, tile, sources and bench, with every flavour's libraries
SP_CHECKS = CHECK_TOP=$(SP_TOP) CHECK_SDC=sdc/gokarna_dm.sdc TILE_FINAL=$(SP_TILE)/final \
  TILE_VIEWS=$(SP_VIEWS) FLAT=$(SP_TOP)/flat POWER=$(SP_TOP)/power POWER_PERIOD=1 \
  CROSSINGS=$(SP_TOP)/crossings PORTS=$(SP_TOP)/ports RESET_X=$(SP_TOP)/reset_x \
  RESET_X_RTL="$(patsubst rtl/%,$(SPARE_SRC)/rtl/%,$(DESIGN_RTL))" BENCH="$(SP_BENCH)" KIT_VTS="$(SP_VTS)"
spare-checks: $(SPARE_SRC)/applied
	$(MAKE) spare-tile-checks spare-tile-scan-flush spare-tile-equiv
	$(MAKE) spare-top-chains spare-vt
	$(MAKE) check-floorplan clock-crossings port-timing flat-timing reset-x $(SP_CHECKS)
	$(MAKE) power-ratios shift-power $(SP_CHECKS)

# the abstracts have the footprint and pins of release 1.0's
spare-footprint: $(SP_TILE)/views/dm_tile.lef $(SP_TOP)/views/gokarna_dm.lef $(TOP)/views/gokarna_dm.lef
	python3 checks/lef_footprint.py views/dm_tile.lef $(SP_TILE)/views/dm_tile.lef --macro dm_tile
	python3 checks/lef_footprint.py views/dm_tile.lef $(SP_VIEWS)/dm_tile.lef --macro dm_tile
	python3 checks/lef_footprint.py $(TOP)/views/gokarna_dm.lef $(SP_TOP)/views/gokarna_dm.lef --macro gokarna_dm

# both levels from RTL to GDS, the tile's views, both whole sign-offs, the project's checks and the footprint;
# SP_SIGNOFF_FLAGS=--record renews the build's rows of runs/signoff.csv
spare-signoff:
	$(MAKE) spare-signoff-tile
	$(MAKE) spare-signoff-top
spare-signoff-tile:
	$(MAKE) spare-tile-final
	$(MAKE) spare-tile-views spare-tile-handoff
	$(MAKE) spare-tile-signoff
spare-signoff-top:
	$(MAKE) spare-top-final
	$(MAKE) spare-top-signoff
	$(MAKE) spare-checks spare-maps spare-budget
	$(MAKE) spare-top-views top-views
	$(MAKE) spare-footprint

spare-release:
	$(MAKE) spare-tile-signoff SP_SIGNOFF_FLAGS=--release SP_TILE_SIGNOFF_OUT=$(SP_TILE)/signoff-release
	$(MAKE) spare-top-signoff SP_SIGNOFF_FLAGS=--release SP_TOP_SIGNOFF_OUT=$(SP_TOP)/signoff-release

# hand-off views of release 1.4 under build/handoff-1.4, as for the other releases
SP_HANDOFF := build/handoff-1.4
SP_TILE_HANDOFF := $(SP_TILE)/final.gds $(SP_TOP)/flat/dm_tile.v $(SP_VIEWS)/dm_tile.lef sdc/dm_tile.sdc
SP_TOP_HANDOFF := $(SP_TOP)/final.gds $(SP_TOP)/flat/gokarna_dm.v $(SP_TOP)/views/gokarna_dm.lef sdc/gokarna_dm.sdc
spare-handoff: spare-top-views spare-maps $(call handoff_signoff,$(SP_TILE_SIGNOFF_OUT)) $(call handoff_signoff,$(SP_TOP_SIGNOFF_OUT))
	$(MAKE) $(SP_TOP)/flat/gokarna_dm.v $(SP_TOP)/flat/dm_tile.v $(SP_CHECKS)
	rm -rf $(SP_HANDOFF)
	$(call handoff_copy,$(SP_TILE_SIGNOFF_OUT),$(SP_HANDOFF)/dm_tile,$(SP_TILE_HANDOFF))
	cp $(SP_VIEWS)/dm_tile_*.lib $(SP_HANDOFF)/dm_tile/lib/
	cp $(SP_TILE)/spares.tsv $(SP_HANDOFF)/dm_tile/spares.tsv
	$(call handoff_copy,$(SP_TOP_SIGNOFF_OUT),$(SP_HANDOFF)/gokarna_dm,$(SP_TOP_HANDOFF))
	cp $(SP_TOP)/views/gokarna_dm_*.lib $(SP_HANDOFF)/gokarna_dm/lib/
	cp $(SP_TOP)/spares.tsv $(SP_HANDOFF)/gokarna_dm/spares.tsv
	cd $(SP_HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $$(wc -l < $(SP_HANDOFF)/SHA256SUMS) files of release 1.4 in $(SP_HANDOFF)"

# Release 1.4 up to commit ea5677c: the ID register added to the base's routed top by a metal-only ECO. The
# gates of id/eco.patch.tsv go onto free spares, and only the nets that they join are routed again. The spare
# kit holds no flops, so the channel's mend could not be made this way, and release 1.4 is now the top above
# with the ID register in its sources. These rules are kept for that commit; make signoff, release, handoff
# and CI no longer run them, and on today's base they cannot run.
SE := build/spare_eco
SE_PATCH := id/eco.patch.tsv
SE_RTL := $(patsubst rtl/%,$(ID_SRC)/rtl/%,$(TOP_RTL))
se_env = BUILD_DIR=$(SE) TILE_VIEWS=$(SP_VIEWS) SDC_FILE=sdc/gokarna_dm.sdc DM_MODE=func

.PHONY: spare-eco spare-eco-signoff spare-eco-views spare-eco-masks spare-eco-maps

# the patched RTL's own synthesis, which sign-off's equivalence compares the ECO against
$(SE)/synth/gokarna_dm.v: $(ID_SRC)/applied sdc/gokarna_dm.sdc tools/synth.tcl flow/common/kit.tcl \
  $(SP_VIEWS)/dm_tile_SS.lib
	mkdir -p $(@D)
	$(call logged,DM_MODE=func MACRO_LIBS="$(SP_TOP_MACRO_LIBS)" $(SYNTHESIZE) gokarna_dm sdc/gokarna_dm.sdc $(@D) $(SE_RTL),$(@D)/synth.log)

$(SE)/eco.odb: flow/spare/metal_eco.tcl $(SP_TOP)/final.odb $(SE_PATCH) $(SP_TOP_SESSION)
	mkdir -p $(SE)
	$(call logged,$(se_env) ECO_START=$(SP_TOP)/final.odb ECO_PATCH=$(SE_PATCH) $(LAYOUT) $<,$(SE)/eco.log)
	grep '^metal eco:' $(SE)/eco.log | tail -n 2
$(SE)/final.odb: flow/top/finish.tcl $(SE)/eco.odb $(SP_TILE)/final.gds $(SP_TOP_SESSION)
	$(call logged,$(se_env) KIT_VTS="$(SP_TOP_FILL_VTS)" TILE_GDS=$(SP_TILE)/final.gds $(LAYOUT) $<,$(SE)/finish.log)
$(SE)/eco.def: $(SE)/eco.odb ;
$(SE)/final.def $(SE)/final.gds $(SE)/final.spef: $(SE)/final.odb ;

$(SE)/reports/final/timing.done: flow/top/report.tcl $(SE)/final.spef $(SP_TOP_SESSION)
	for scene in func:SS func:FF shift:SS shift:FF; do \
	  mode=$${scene%:*}; corner=$${scene#*:}; \
	  $(call logged,$(se_env) STAGE=final DM_MODE=$$mode CORNER=$$corner $(LAYOUT) $<,$(SE)/report_final_$${mode}_$$corner.log); \
	done; touch $@
$(SE)/reports/final.png: flow/top/image.tcl $(SE)/final.def flow/top/load.tcl
	$(call logged,$(se_env) KIT_VTS="$(SP_TOP_FILL_VTS)" STAGE=final $(PICTURE) $<,$(SE)/image_final.log)
doc/images/gokarna_dm_spare_eco.png: $(SE)/reports/final.png
	mkdir -p $(@D)
	magick $< -resize 1200x -colors 32 $@

spare-eco: $(SE)/final.gds $(SE)/reports/final/timing.done doc/images/gokarna_dm_spare_eco.png

SE_SIGNOFF_OUT ?= $(SE)/signoff-full
spare-eco-signoff: $(SE)/final.def $(SE)/final.gds $(SE)/synth/gokarna_dm.v $(SP_TOP)/final.def
	signoff run signoff/gokarna_dm_spare_eco.toml -j $(THREADS) $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY)) \
	  $(SE_SIGNOFF_FLAGS) --out $(SE_SIGNOFF_OUT) > $(SE_SIGNOFF_OUT).log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|SIGNOFF)' $(SE_SIGNOFF_OUT).log; exit $$status

# the masks that the ECO remakes: the layers of the two GDS files that differ, none of them below the wiring
spare-eco-masks: $(SP_TOP)/final.gds $(SE)/final.gds checks/gds_layers.py
	python3 checks/gds_layers.py $(SP_TOP)/final.gds $(SE)/final.gds --metal-only --out $(SE)/masks.txt

# maps of the spares of both base levels, and of the ECO's top, for the next change
SP_MAP_LEFS = $(foreach flavour,R L SL,$(SPARES_KIT_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
.PHONY: spare-maps
spare-maps: $(SP_TILE)/final.def $(SP_TOP)/final.def checks/spares.py
	python3 checks/spares.py $(SP_TILE)/final.def $(addprefix --lef ,$(SP_MAP_LEFS)) --max-distance 20 \
	  --map $(SP_TILE)/spares.tsv
	python3 checks/spares.py $(SP_TOP)/final.def $(addprefix --lef ,$(SP_MAP_LEFS)) --max-distance 40 \
	  --map $(SP_TOP)/spares.tsv
# the kits' budget of doc/plan.rst, on the placed levels: cells and area of the spare and tie cells
SP_TILE_BUDGET := 250 25
SP_TOP_BUDGET := 450 50
.PHONY: spare-budget
spare-budget: $(SP_TILE)/place.def $(SP_TOP)/place.def checks/spares.py
	python3 checks/spares.py $(SP_TILE)/place.def $(addprefix --lef ,$(SP_MAP_LEFS)) --max-distance 20 \
	  --budget $(SP_TILE_BUDGET)
	python3 checks/spares.py $(SP_TOP)/place.def $(addprefix --lef ,$(SP_MAP_LEFS)) --max-distance 40 \
	  --budget $(SP_TOP_BUDGET)
spare-eco-maps: $(SE)/final.def checks/spares.py
	python3 checks/spares.py $(SE)/final.def $(addprefix --lef ,$(SP_MAP_LEFS)) --max-distance 40 --after-eco \
	  --map $(SE)/spares.tsv

$(SE)/netlist/gokarna_dm.v: checks/write_netlist.tcl $(SE)/final.odb
	mkdir -p $(@D)
	$(call logged,BUILD_DIR=$(SE) STAGE=final NETLIST_OUT=$@ $(LAYOUT) $<,$(@D)/write.log)
$(SE)/views/gokarna_dm.lef: $(SE)/views/gokarna_dm_SS.lib ;
$(SE)/views/gokarna_dm_%.lib: flow/top/views.tcl $(SE)/final.odb $(SE)/final.spef $(SP_TOP_SESSION)
	mkdir -p $(@D)
	$(call logged,$(se_env) CORNER=$* TIMING_VIEWS=1 $(LAYOUT) $<,$(@D)/views_$*.log)
	sed -i '1{/generated-by:/d}' $@ $(if $(filter SS,$*),$(@D)/gokarna_dm.lef)
spare-eco-views: $(SE)/views/gokarna_dm.lef $(SE)/views/gokarna_dm_SS.lib $(SE)/views/gokarna_dm_TT.lib \
  $(SE)/views/gokarna_dm_FF.lib

# the project's checks on the ECO's top, with the patched sources and bench
SE_CHECKS = CHECK_TOP=$(SE) CHECK_SDC=sdc/gokarna_dm.sdc TILE_FINAL=$(SP_TILE)/final \
  TILE_VIEWS=$(SP_VIEWS) FLAT=$(SE)/flat POWER=$(SE)/power POWER_PERIOD=1 \
  CROSSINGS=$(SE)/crossings PORTS=$(SE)/ports RESET_X=$(SE)/reset_x \
  RESET_X_RTL="$(patsubst rtl/%,$(ID_SRC)/rtl/%,$(DESIGN_RTL))" \
  BENCH="$(ID_SRC)/tb/gokarna_dm_ref_pkg.sv $(ID_SRC)/tb/gokarna_dm_tb.sv" KIT_VTS="$(SP_VTS)"
.PHONY: spare-eco-chains spare-eco-vt spare-eco-checks spare-eco-footprint spare-eco-release spare-eco-all
spare-eco-chains: $(SE)/final.def $(SP_TILE)/final.def
	python3 checks/chains.py $(SE)/final.def --liberty $(SP_SS_LIBS) \
	  $(MEMORY_LIB) --chains 16 --block dm_tile=$(SP_TILE)/final.def
spare-eco-vt: $(SE)/final.def $(SP_TILE)/final.def
	python3 checks/vt_mix.py $(SE)/final.def
	python3 checks/vt_mix.py $(SE)/final.def --block dm_tile=$(SP_TILE)/final.def
spare-eco-checks: $(ID_SRC)/applied
	$(MAKE) spare-eco-chains spare-eco-vt
	$(MAKE) check-floorplan clock-crossings port-timing flat-timing reset-x $(SE_CHECKS)
	$(MAKE) power-ratios shift-power $(SE_CHECKS)
	$(MAKE) spare-eco-masks spare-eco-maps
spare-eco-footprint: $(SE)/views/gokarna_dm.lef $(TOP)/views/gokarna_dm.lef
	python3 checks/lef_footprint.py $(TOP)/views/gokarna_dm.lef $(SE)/views/gokarna_dm.lef --macro gokarna_dm

# the ECO from the base's routed top to its sign-off, checks, views and footprint; SE_SIGNOFF_FLAGS=--record
# renews its row of runs/signoff.csv
spare-eco-all:
	$(MAKE) spare-eco
	$(MAKE) spare-eco-signoff
	$(MAKE) spare-eco-checks
	$(MAKE) spare-eco-views
	$(MAKE) spare-eco-footprint
spare-eco-release:
	$(MAKE) spare-eco-signoff SE_SIGNOFF_FLAGS=--release SE_SIGNOFF_OUT=$(SE)/signoff-release

# hand-off of release 1.4: the base's tile and the ECO's top, with the spare maps of both levels
SE_HANDOFF := build/handoff-1.4-eco
SE_TOP_HANDOFF := $(SE)/final.gds $(SE)/netlist/gokarna_dm.v $(SE)/views/gokarna_dm.lef sdc/gokarna_dm.sdc
spare-eco-handoff: spare-eco-views spare-eco-maps spare-eco-masks $(SE)/netlist/gokarna_dm.v \
  $(call handoff_signoff,$(SE_SIGNOFF_OUT))
	rm -rf $(SE_HANDOFF)
	mkdir -p $(SE_HANDOFF)
	cp -r $(SP_HANDOFF)/dm_tile $(SE_HANDOFF)/
	$(call handoff_copy,$(SE_SIGNOFF_OUT),$(SE_HANDOFF)/gokarna_dm,$(SE_TOP_HANDOFF))
	cp $(SE)/views/gokarna_dm_*.lib $(SE_HANDOFF)/gokarna_dm/lib/
	cp $(SE)/spares.tsv $(SE_HANDOFF)/gokarna_dm/spares.tsv
	cp $(SE)/masks.txt $(SE_HANDOFF)/gokarna_dm/masks-from-base.txt
	cd $(SE_HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $$(wc -l < $(SE_HANDOFF)/SHA256SUMS) files of release 1.4 in $(SE_HANDOFF)"
