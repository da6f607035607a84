# top level: synthesis with the tiles and SRAMs as black boxes, then the layout stages, each from the one before

TOP := build/top
TILE_VIEWS := views
TOP_RTL := rtl/dm_pkg.sv rtl/dm_chan_pkg.sv rtl/dm_sync.sv rtl/dm_clkgate.sv rtl/dm_lockup.sv rtl/dm_select.sv \
  rtl/dm_libram.sv rtl/dm_feeder.sv rtl/dm_fabric_link.sv rtl/dm_ahb.sv rtl/gokarna_dm.sv
TOP_MACRO_LIBS = $(MEMORY_LIB) $(TILE_VIEWS)/dm_tile_SS.lib
TOP_NETLIST ?= $(TOP)/synth/gokarna_dm.v
TOP_SESSION := flow/common/kit.tcl flow/common/scan.tcl flow/top/load.tcl $(MEMORY_SESSION) $(TILE_VIEWS)/dm_tile.lef \
  $(TILE_VIEWS)/dm_tile_SS.lib
top_env = BUILD_DIR=$(TOP) TILE_VIEWS=$(TILE_VIEWS) NETLIST=$(TOP_NETLIST) SDC_FILE=sdc/gokarna_dm.sdc DM_MODE=func

# the top whose final layout the project's checks read: release 1.0's, the ECO's (CHECK_TOP=build/eco) or the
# 1200 MHz grade's (CHECK_TOP=build/top_1200 with CHECK_SDC=sdc/gokarna_dm_1200.sdc)
CHECK_TOP ?= $(TOP)
CHECK_SDC ?= sdc/gokarna_dm.sdc
# the placement table and tile count of the top that the checks read
CHECK_PLACEMENT ?= flow/top/tiles.tsv
CHECK_TILES ?= 8
check_env = BUILD_DIR=$(CHECK_TOP) TILE_VIEWS=$(TILE_VIEWS) SDC_FILE=$(CHECK_SDC) DM_MODE=func

.PHONY: top-synth top-floorplan top-bumps top-ir top-place top-stitch top-chains top-cts top-route top-final \
  top-signoff flat-timing ci-top check-floorplan clock-crossings port-timing

# synthesis
$(TOP)/synth/gokarna_dm.v: $(TOP_RTL) sdc/gokarna_dm.sdc tools/synth.tcl flow/common/kit.tcl $(TILE_VIEWS)/dm_tile_SS.lib
	mkdir -p $(@D)
	$(call logged,DM_MODE=func MACRO_LIBS="$(TOP_MACRO_LIBS)" $(SYNTHESIZE) gokarna_dm sdc/gokarna_dm.sdc $(@D) $(TOP_RTL),$(@D)/synth.log)

# floorplan, grid and the scan flops
$(TOP)/floorplan.odb: flow/top/floorplan.tcl $(TOP_NETLIST) $(TOP_SESSION)
	mkdir -p $(TOP)/reports
	$(call logged,$(top_env) $(LAYOUT) $<,$(TOP)/floorplan.log)
$(TOP)/pdn.odb: flow/top/pdn.tcl $(TOP)/floorplan.odb $(TOP_SESSION)
	$(call logged,$(top_env) $(LAYOUT) $<,$(TOP)/pdn.log)
$(TOP)/scan_swap.odb: flow/top/scan_swap.tcl $(TOP)/pdn.odb $(TOP_SESSION)
	$(call logged,$(top_env) $(LAYOUT) $<,$(TOP)/scan_swap.log)

# bump feed points for sign-off, and the static drop on the floorplanned grid at TT
# the drop is solved by the same solver as sign-off's, which reads the DEF
$(TOP)/power_sources.toml: flow/top/bumps.tcl $(TOP)/pdn.def $(TOP_SESSION)
	$(call logged,$(top_env) $(LAYOUT) $<,$(TOP)/bumps.log)
signoff/gokarna_dm.power.toml: $(TOP)/power_sources.toml
	cp $< $@
$(TOP)/ir/VSS.voltage.csv: flow/top/ir.tcl $(TOP)/pdn.def $(TOP)/power_sources.toml $(TOP_SESSION)
	$(call logged,$(top_env) $(IR_DROP) $<,$(TOP)/ir.log)
	grep -A9 "IR report" $(TOP)/ir.log

# placement
$(TOP)/global_place.odb: flow/top/global_place.tcl $(TOP)/scan_swap.odb sdc/gokarna_dm.sdc $(TOP_SESSION)
	$(call logged,$(top_env) $(LAYOUT) $<,$(TOP)/global_place.log)
$(TOP)/place.odb: flow/top/place.tcl $(TOP)/global_place.odb sdc/gokarna_dm.sdc $(TOP_SESSION)
	$(call logged,$(top_env) $(LAYOUT) $<,$(TOP)/place.log)

# scan chains through the tiles, stitched by placement against the tile's own chains
TILE_FINAL ?= build/tile/final
TILE_FINAL_DIR = $(patsubst %/,%,$(dir $(TILE_FINAL)))
$(TOP)/stitch.odb: flow/top/stitch.tcl $(TOP)/place.odb $(TILE_FINAL).def $(TOP_SESSION)
	$(call logged,$(top_env) TILE_DEF=$(TILE_FINAL).def $(LAYOUT) $<,$(TOP)/stitch.log)

# clock trees and repair at SS and FF in both modes, routing, the last repairs on the routed database, fill
$(TOP)/cts.odb: flow/top/cts.tcl $(TOP)/stitch.odb sdc/gokarna_dm.sdc $(TOP_SESSION) $(TILE_VIEWS)/dm_tile_FF.lib
	$(call logged,$(top_env) $(LAYOUT) $<,$(TOP)/cts.log)
$(TOP)/route.odb: flow/top/route.tcl $(TOP)/cts.odb sdc/gokarna_dm.sdc $(TOP_SESSION) $(TILE_VIEWS)/dm_tile_FF.lib
	$(call logged,$(top_env) $(LAYOUT) $<,$(TOP)/route.log)
$(TOP)/eco.odb: flow/top/eco.tcl $(TOP)/route.odb sdc/gokarna_dm.sdc $(TOP_SESSION) $(TILE_VIEWS)/dm_tile_FF.lib
	$(call logged,$(top_env) $(LAYOUT) $<,$(TOP)/eco.log)
$(TOP)/final.odb: flow/top/finish.tcl $(TOP)/eco.odb $(TILE_FINAL).gds sdc/gokarna_dm.sdc $(TOP_SESSION)
	$(call logged,$(top_env) TILE_GDS=$(TILE_FINAL).gds $(LAYOUT) $<,$(TOP)/finish.log)
$(TOP)/route.spef: $(TOP)/route.odb ;
$(TOP)/eco.spef: $(TOP)/eco.odb ;
$(TOP)/final.def $(TOP)/final.gds $(TOP)/final.spef: $(TOP)/final.odb ;

# timing of a routed stage on its extraction, each mode and corner in a session of its own as at sign-off
$(TOP)/reports/%/timing.done: flow/top/report.tcl $(TOP)/%.spef sdc/gokarna_dm.sdc $(TOP_SESSION)
	for scene in func:SS func:FF shift:SS shift:FF; do \
	  mode=$${scene%:*}; corner=$${scene#*:}; \
	  $(call logged,$(top_env) STAGE=$* DM_MODE=$$mode CORNER=$$corner $(LAYOUT) $<,$(TOP)/report_$*_$${mode}_$$corner.log); \
	done; touch $@

# timing, area and a picture of a saved stage
$(TOP)/%.def: $(TOP)/%.odb ;
$(TOP)/reports/%/summary.rpt: flow/top/report.tcl $(TOP)/%.odb sdc/gokarna_dm.sdc $(TOP_SESSION)
	$(call logged,$(top_env) STAGE=$* $(LAYOUT) $<,$(TOP)/report_$*.log)
$(TOP)/reports/%.png: flow/top/image.tcl $(TOP)/%.def flow/top/load.tcl
	$(call logged,$(top_env) STAGE=$* $(PICTURE) $<,$(TOP)/image_$*.log)

top-synth: $(TOP)/synth/gokarna_dm.v
top-floorplan: $(TOP)/reports/pdn.png
top-bumps: signoff/gokarna_dm.power.toml
top-ir: $(TOP)/ir/VSS.voltage.csv
top-place: $(TOP)/reports/place/summary.rpt $(TOP)/reports/place.png
top-stitch: $(TOP)/stitch.odb top-chains
top-cts: $(TOP)/cts.odb $(TOP)/reports/cts.png
top-route: $(TOP)/reports/route/timing.done $(TOP)/reports/eco/timing.done
top-final: $(TOP)/final.gds $(TOP)/reports/final/timing.done doc/images/gokarna_dm.png
ci-top: $(TOP)/global_place.odb

# both levels on their routed DEFs; a chain that skips its lockup and a pin on the wrong edge must fail
check-floorplan: $(CHECK_TOP)/final.def $(TILE_FINAL).def flow/check_floorplan.py tests/checks/make_bad_floorplan.py
	python3 flow/check_floorplan.py --top $(CHECK_TOP)/final.def --tile $(TILE_FINAL).def --tile-lef $(TILE_VIEWS)/dm_tile.lef \
	  --placement $(CHECK_PLACEMENT)
	python3 tests/checks/make_bad_floorplan.py $(CHECK_TOP)/final.def $(CHECK_TOP)/floorplan_bad
	$(EXPECT) fail floorplan-lockup-bypass $(CHECK_TOP)/floorplan_bad/lockup_bypass.log 'FAIL top chain [0-9]+: .*no lockup before' \
	  python3 flow/check_floorplan.py --top $(CHECK_TOP)/floorplan_bad/top_lockup_bypass.def --tile $(TILE_FINAL).def \
	  --tile-lef $(TILE_VIEWS)/dm_tile.lef --placement $(CHECK_PLACEMENT)
	$(EXPECT) fail floorplan-pin-side $(CHECK_TOP)/floorplan_bad/pin_side.log 'FAIL top pin sides: .*wrong: .*in_valid' \
	  python3 flow/check_floorplan.py --top $(CHECK_TOP)/floorplan_bad/top_pin_side.def --tile $(TILE_FINAL).def \
	  --tile-lef $(TILE_VIEWS)/dm_tile.lef --placement $(CHECK_PLACEMENT)

# the sixteen chains through the tiles' own
top-chains: $(TOP)/stitch.def $(TILE_FINAL).def
	python3 checks/chains.py $(TOP)/stitch.def --liberty $(KIT_SS_LIBS) $(MEMORY_LIB) \
	  --chains 16 --block dm_tile=$(TILE_FINAL).def

# picture of the routed top for the documents, cut to a small palette
doc/images/gokarna_dm.png: $(TOP)/reports/final.png
	mkdir -p $(@D)
	magick $< -resize 1200x -colors 32 $@

# sign-off of the final top; SIGNOFF_ONLY=slack,electrical gives the quick look between layouts, and
# TOP_SIGNOFF_FLAGS passes --record or --release
TOP_SIGNOFF_OUT ?= $(TOP)/signoff-full
top-signoff: $(TOP)/final.def $(TOP)/final.gds
	signoff run signoff/gokarna_dm.toml -j $(THREADS) $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY)) $(TOP_SIGNOFF_FLAGS) \
	  --out $(TOP_SIGNOFF_OUT) > $(TOP_SIGNOFF_OUT).log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|SIGNOFF)' $(TOP_SIGNOFF_OUT).log; exit $$status

# flat timing over the top and every tile from their routed netlists and extractions, a session for each mode and
# corner; FLAT_SDC names another constraints file for a trial
FLAT ?= $(TOP)/flat
FLAT_SDC ?= $(CHECK_SDC)
$(FLAT)/gokarna_dm.v: checks/write_netlist.tcl $(CHECK_TOP)/final.odb
	mkdir -p $(@D)
	$(call logged,BUILD_DIR=$(CHECK_TOP) STAGE=final NETLIST_OUT=$@ $(LAYOUT) $<,$(FLAT)/write_top.log)
$(FLAT)/dm_tile.v: checks/write_netlist.tcl $(TILE_FINAL).odb
	mkdir -p $(@D)
	$(call logged,BUILD_DIR=$(TILE_FINAL_DIR) STAGE=final NETLIST_OUT=$@ $(LAYOUT) $<,$(FLAT)/write_tile.log)
flat-timing: checks/flat_timing.tcl $(FLAT)/gokarna_dm.v $(FLAT)/dm_tile.v $(CHECK_TOP)/final.spef $(TILE_FINAL).spef
	status=0; for scene in func:SS func:FF shift:SS shift:FF; do \
	  mode=$${scene%:*}; corner=$${scene#*:}; log=$(FLAT)/$${mode}_$$corner.log; \
	  FLAT_DIR=$(FLAT) TOP_SPEF=$(CHECK_TOP)/final.spef TILE_SPEF=$(TILE_FINAL).spef SDC_FILE=$(FLAT_SDC) TILES=$(CHECK_TILES) \
	    DM_MODE=$$mode CORNER=$$corner $(LAYOUT) $< > $$log 2>&1 || status=1; \
	  grep -E '^(FIGURE|PASS|FAIL)' $$log || { tail -n 5 $$log; status=1; }; \
	done; exit $$status

# timing views and abstract of the top for chip integration, each corner in a session of its own
$(TOP)/views/gokarna_dm.lef: $(TOP)/views/gokarna_dm_SS.lib ;
$(TOP)/views/gokarna_dm_%.lib: flow/top/views.tcl $(TOP)/final.odb $(TOP)/final.spef sdc/gokarna_dm.sdc $(TOP_SESSION)
	mkdir -p $(@D)
	$(call logged,$(top_env) CORNER=$* TIMING_VIEWS=1 $(LAYOUT) $<,$(@D)/views_$*.log)
	sed -i '1{/generated-by:/d}' $@ $(if $(filter SS,$*),$(@D)/gokarna_dm.lef)
top-views: $(TOP)/views/gokarna_dm.lef $(TOP)/views/gokarna_dm_SS.lib $(TOP)/views/gokarna_dm_TT.lib $(TOP)/views/gokarna_dm_FF.lib

# every path between clk and hclk in func mode at SS and FF is one of the written crossings, each corner in a
# session of its own; the case without the lockup's bound must fail
CROSSINGS ?= $(TOP)/crossings
crossings_env = $(check_env) STAGE=final DM_MODE=func
clock-crossings: checks/clock_crossings.tcl $(CHECK_TOP)/final.odb $(CHECK_TOP)/final.spef $(CHECK_SDC) $(TOP_SESSION)
	mkdir -p $(CROSSINGS)
	status=0; for corner in SS FF; do \
	  $(crossings_env) CORNER=$$corner $(LAYOUT) $< > $(CROSSINGS)/func_$$corner.log 2>&1 || status=1; \
	  grep -E '^(synchronous|FIGURE|PASS|FAIL)' $(CROSSINGS)/func_$$corner.log || { tail -n 5 $(CROSSINGS)/func_$$corner.log; status=1; }; \
	done; exit $$status
	sed '/-from $$hclk_lockups/d' $(CHECK_SDC) > $(CROSSINGS)/unbounded_lockup.sdc
	$(EXPECT) fail crossings-unbounded-lockup $(CROSSINGS)/unbounded_lockup.log 'synchronous hold hclk -> clk: u_scan_lockup_hclk' \
	  env $(crossings_env) SDC_FILE=$(CROSSINGS)/unbounded_lockup.sdc CORNER=FF $(LAYOUT) $<

# insertion delay, skew and slack at the registers behind each port group, for the integration notes; a report,
# each corner in a session of its own
PORTS ?= $(TOP)/ports
port-timing: checks/port_timing.tcl $(CHECK_TOP)/final.odb $(CHECK_TOP)/final.spef $(CHECK_SDC) $(TOP_SESSION)
	mkdir -p $(PORTS)
	for corner in SS FF; do \
	  $(check_env) STAGE=final CORNER=$$corner $(LAYOUT) $< > $(PORTS)/func_$$corner.log 2>&1 || { tail -n 5 $(PORTS)/func_$$corner.log; exit 1; }; \
	  grep -E '^(FIGURE|port timing)' $(PORTS)/func_$$corner.log; \
	done

# the constraints of the single-port top, generated from release 1.0's with its memory and committed;
# memory-sdc-check fails where the committed file differs from what the generator gives (written on request
# only, never as a prerequisite, so that no build stage follows the generator's date)
MEMORY_SDC_MASTER := fakeram7_256x32
MEMORY_SDC_COMMITTED ?= sdc
.PHONY: memory-sdc memory-sdc-check
memory-sdc:
	flow/top/memory_sdc.sh sdc/gokarna_dm.sdc $(MEMORY_SDC_MASTER) > sdc/gokarna_dm_sp.sdc.new
	mv sdc/gokarna_dm_sp.sdc.new sdc/gokarna_dm_sp.sdc
memory-sdc-check:
	flow/top/memory_sdc.sh sdc/gokarna_dm.sdc $(MEMORY_SDC_MASTER) | cmp -s - $(MEMORY_SDC_COMMITTED)/gokarna_dm_sp.sdc \
	  && echo "PASS memory-sdc: $(MEMORY_SDC_COMMITTED)/gokarna_dm_sp.sdc" \
	  || { echo "FAIL memory-sdc: $(MEMORY_SDC_COMMITTED)/gokarna_dm_sp.sdc differs from flow/top/memory_sdc.sh sdc/gokarna_dm.sdc $(MEMORY_SDC_MASTER)"; exit 1; }
