# release 1.1: a functional ECO on the routed top of release 1.0. The frozen sources stay as they are; the
# patches in eco/ are applied to a copy under build/eco/src, which the ECO's synthesis, bench and sign-off read.

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))
ECO_BENCH := $(ECO_SRC)/tb/gokarna_dm_ref_pkg.sv $(ECO_SRC)/tb/gokarna_dm_tb.sv
eco_env = BUILD_DIR=$(ECO) TILE_VIEWS=$(TILE_VIEWS) SDC_FILE=sdc/gokarna_dm.sdc DM_MODE=func

.PHONY: eco eco-src eco-signoff eco-checks eco-chains eco-release eco-views eco-gates

# the frozen rtl/ and tb/ with the patches applied; a patch that no longer applies stops here
$(ECO_SRC)/applied: $(ECO_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@
$(ECO_RTL) $(ECO_BENCH): $(ECO_SRC)/applied ;
eco-src: $(ECO_SRC)/applied

# synthesis of the patched top, as for release 1.0
$(ECO)/synth/gokarna_dm.v: $(ECO_SRC)/applied sdc/gokarna_dm.sdc tools/synth.tcl flow/common/kit.tcl $(TILE_VIEWS)/dm_tile_SS.lib
	mkdir -p $(@D)
	$(call logged,DM_MODE=func MACRO_LIBS="$(TOP_MACRO_LIBS)" $(SYNTHESIZE) gokarna_dm sdc/gokarna_dm.sdc $(@D) $(ECO_RTL),$(@D)/synth.log)

# the patch: the new registers' and the changed output's cones from the patched netlist, cut at every net
# of the routed 1.0 top that is proved to carry the same function
$(ECO)/start.v: checks/write_netlist.tcl $(TOP)/final.odb
	mkdir -p $(@D)
	$(call logged,BUILD_DIR=$(TOP) STAGE=final NETLIST_OUT=$@ $(LAYOUT) $<,$(ECO)/write_start.log)
$(ECO)/patch.tcl: flow/eco/cone_patch.py checks/netlist.py $(ECO)/synth/gokarna_dm.v $(ECO)/start.v
	$(call logged,python3 flow/eco/cone_patch.py --new $(ECO)/synth/gokarna_dm.v --old $(ECO)/start.v \
	  --liberty $(KIT_SS_LIBS) $(TOP_MACRO_LIBS) --register 'u_ahb.rstdet*' --output 'hrdata[4]' --out $@,$(ECO)/cone_patch.log)
	cat $(ECO)/cone_patch.log

# the patch on the routed 1.0 top: new cells placed and routed, each step saved; then filler, extraction, GDS
$(ECO)/eco.odb: flow/eco/patch.tcl $(ECO)/patch.tcl $(TOP)/final.odb sdc/gokarna_dm.sdc $(TOP_SESSION) $(TILE_VIEWS)/dm_tile_FF.lib
	$(call logged,$(eco_env) ECO_START=$(TOP)/final.odb ECO_PATCH=$(ECO)/patch.tcl $(LAYOUT) $<,$(ECO)/patch.log)
	grep '^eco:' $(ECO)/patch.log
$(ECO)/final.odb: flow/top/finish.tcl $(ECO)/eco.odb $(TILE_FINAL).gds sdc/gokarna_dm.sdc $(TOP_SESSION)
	$(call logged,$(eco_env) TILE_GDS=$(TILE_FINAL).gds $(LAYOUT) $<,$(ECO)/finish.log)
$(ECO)/eco.spef $(ECO)/eco_place.odb: $(ECO)/eco.odb ;
$(ECO)/final.def $(ECO)/final.gds $(ECO)/final.spef: $(ECO)/final.odb ;

# timing of the final ECO top, each mode and corner in a session of its own, and its picture
$(ECO)/reports/final/timing.done: flow/top/report.tcl $(ECO)/final.spef sdc/gokarna_dm.sdc $(TOP_SESSION)
	for scene in func:SS func:FF shift:SS shift:FF; do \
	  mode=$${scene%:*}; corner=$${scene#*:}; \
	  $(call logged,$(eco_env) STAGE=final DM_MODE=$$mode CORNER=$$corner $(LAYOUT) $<,$(ECO)/report_final_$${mode}_$$corner.log); \
	done; touch $@
$(ECO)/reports/final.png: flow/top/image.tcl $(ECO)/final.def flow/top/load.tcl
	$(call logged,$(eco_env) STAGE=final $(PICTURE) $<,$(ECO)/image_final.log)
doc/images/gokarna_dm_eco.png: $(ECO)/reports/final.png
	mkdir -p $(@D)
	magick $< -resize 1200x -colors 32 $@

$(ECO)/reports/patch.png: flow/eco/image.tcl $(ECO)/final.def flow/top/load.tcl
	$(call logged,$(eco_env) $(PICTURE) $<,$(ECO)/image_patch.log)
$(ECO)/reports/patch_cells.txt: $(ECO)/reports/patch.png ;
doc/images/gokarna_dm_eco_patch.png: $(ECO)/reports/patch.png $(ECO)/reports/patch_cells.txt
	magick $< -fill none -stroke yellow -strokewidth 4 -draw "$$(tr '\n' ' ' < $(ECO)/reports/patch_cells.txt)" \
	  -resize 800x -colors 64 $@

eco: $(ECO)/final.gds $(ECO)/reports/final/timing.done doc/images/gokarna_dm_eco.png doc/images/gokarna_dm_eco_patch.png

# hand-off views of the ECO top: the routed netlist, and the abstract and timing views, one corner a session
$(ECO)/netlist/gokarna_dm.v: checks/write_netlist.tcl $(ECO)/final.odb
	mkdir -p $(@D)
	$(call logged,BUILD_DIR=$(ECO) STAGE=final NETLIST_OUT=$@ $(LAYOUT) $<,$(@D)/write.log)
$(ECO)/views/gokarna_dm.lef: $(ECO)/views/gokarna_dm_SS.lib ;
$(ECO)/views/gokarna_dm_%.lib: flow/top/views.tcl $(ECO)/final.odb $(ECO)/final.spef sdc/gokarna_dm.sdc $(TOP_SESSION)
	mkdir -p $(@D)
	$(call logged,$(eco_env) CORNER=$* TIMING_VIEWS=1 $(LAYOUT) $<,$(@D)/views_$*.log)
	sed -i '1{/generated-by:/d}' $@ $(if $(filter SS,$*),$(@D)/gokarna_dm.lef)
eco-views: $(ECO)/views/gokarna_dm.lef $(ECO)/views/gokarna_dm_SS.lib $(ECO)/views/gokarna_dm_TT.lib $(ECO)/views/gokarna_dm_FF.lib

# sign-off of the ECO top against its start; ECO_SIGNOFF_FLAGS passes --record or --release
ECO_SIGNOFF_OUT ?= $(ECO)/signoff-full
eco-signoff: $(ECO)/final.def $(ECO)/final.gds $(ECO)/synth/gokarna_dm.v $(TOP)/final.def
	signoff run signoff/gokarna_dm_eco.toml -j $(THREADS) $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY)) $(ECO_SIGNOFF_FLAGS) \
	  --out $(ECO_SIGNOFF_OUT) > $(ECO_SIGNOFF_OUT).log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|SIGNOFF)' $(ECO_SIGNOFF_OUT).log; exit $$status
eco-release:
	$(MAKE) eco-signoff ECO_SIGNOFF_FLAGS=--release ECO_SIGNOFF_OUT=$(ECO)/signoff-release

# the project's checks on the ECO layout: the same targets with the ECO's layout, bench and RTL
ECO_CHECKS = CHECK_TOP=$(ECO) FLAT=$(ECO)/flat POWER=$(ECO)/power CROSSINGS=$(ECO)/crossings PORTS=$(ECO)/ports \
  RESET_X=$(ECO)/reset_x RESET_X_RTL="$(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(DESIGN_RTL))" BENCH="$(ECO_BENCH)"
eco-chains: $(ECO)/final.def $(TILE_FINAL).def
	python3 checks/chains.py $(ECO)/final.def --liberty $(KIT_SS_LIBS) $(MEMORY_LIB) \
	  --chains 16 --block dm_tile=$(TILE_FINAL).def
eco-checks: $(ECO_SRC)/applied
	$(MAKE) eco-chains
	$(MAKE) check-floorplan clock-crossings port-timing flat-timing reset-x $(ECO_CHECKS)
	$(MAKE) power-ratios shift-power $(ECO_CHECKS)
	$(MAKE) eco-gates

# The bench run that holds RSTDET's cases, on the routed netlists of the ECO top and the tile together, with
# the cell models of the power runs. On release 1.0's top it must fail.
ECO_GATES := $(ECO)/gates
ECO_GATE_RUN := +test=creset
eco-gates: tests/eco/gate_run.sh
	test -s $(ECO)/power/bench/files.f
	SIMULATE="$(SIMULATE_THREADED)" tests/eco/gate_run.sh $(ECO)/power/bench/files.f $(ECO_GATES)/rstdet.log \
	  "ECO top and tile, routed" $(ECO_GATE_RUN) +period_ns=1
	sed 's#/$(ECO)/power/gokarna_dm.v$$#/$(POWER)/gokarna_dm.v#' $(ECO)/power/bench/files.f > $(ECO_GATES)/release_1v0.f
	! cmp -s $(ECO)/power/bench/files.f $(ECO_GATES)/release_1v0.f
	$(EXPECT) fail eco-gates-release-1.0 $(ECO_GATES)/release_1v0_check.log 'FAIL gate run.*release 1.0' \
	  env SIMULATE="$(SIMULATE_THREADED)" tests/eco/gate_run.sh $(ECO_GATES)/release_1v0.f $(ECO_GATES)/release_1v0.log \
	  "release 1.0 top and tile, routed" $(ECO_GATE_RUN) +period_ns=1
