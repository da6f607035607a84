# hold buffers of a routed top by the endpoints that they serve, with the worst and median hold path of each
# group, each corner in a session of its own (HOLD_VTS="RVT LVT SLVT" for the spare builds)
HOLD_TOP ?= $(CHECK_TOP)
HOLD_VIEWS ?= $(TILE_VIEWS)
HOLD_OUT ?= build/holds/$(notdir $(HOLD_TOP))
HOLD_VTS ?= LVT SLVT
# the group that the failing case leaves out, one that holds buffers: both memories' write data
HOLD_SKIP_GROUP ?= both memories wdata_in
# HOLD_CEILINGS, where a plan gives them, caps groups and the total (see checks/hold_groups.tcl)
HOLD_CEILINGS ?=
hold_env = BUILD_DIR=$(HOLD_TOP) TILE_VIEWS=$(HOLD_VIEWS) SDC_FILE=$(CHECK_SDC) DM_MODE=func STAGE=final \
  KIT_VTS="$(HOLD_VTS)" $(if $(HOLD_CEILINGS),HOLD_CEILINGS="$(HOLD_CEILINGS)")

# The routed top is read as it stands and is never rebuilt from here, so its files are no prerequisites, and a
# missing one fails the run. With the write-data group of both memories left out, its buffers are in no group
# and the count must fail.
.PHONY: hold-groups
hold-groups: checks/hold_groups.tcl $(CHECK_SDC)
	mkdir -p $(HOLD_OUT)
	status=0; for corner in SS FF; do \
	  log=$(HOLD_OUT)/func_$$corner.log; \
	  $(hold_env) CORNER=$$corner $(LAYOUT) $< > $$log 2>&1 || status=1; \
	  grep -E '^(hold group [^:]+: [0-9]+ buffers|hold groups|hold ceiling|PASS|FAIL)' $$log; \
	  grep -q '^PASS hold groups' $$log || { tail -n 5 $$log; status=1; }; \
	done; exit $$status
	$(EXPECT) fail hold-groups-left-out $(HOLD_OUT)/left_out.log \
	  'FAIL hold groups FF: [0-9]+ of [0-9]+ hold buffers in a group, [1-9][0-9]* in none' \
	  env $(hold_env) CORNER=FF HOLD_SKIP="$(HOLD_SKIP_GROUP)" $(LAYOUT) $<
	$(if $(HOLD_CEILINGS),$(EXPECT) fail hold-groups-ceiling $(HOLD_OUT)/ceiling.log \
	  'FAIL hold groups FF: 1 ceilings exceeded' \
	  env $(hold_env) CORNER=FF HOLD_CEILINGS="total=1" $(LAYOUT) $<)
