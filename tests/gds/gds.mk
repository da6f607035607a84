# layer comparison of two GDS files, tried on cases cut from a routed top

GDS_BASE ?= build/top_lp/final.gds
GDS_COMPARE := build/gds_compare
gds_layers = python3 checks/gds_layers.py $(GDS_BASE) $(GDS_COMPARE)/$(1).gds

.PHONY: gds-layers-check
gds-layers-check: $(GDS_BASE) checks/gds_layers.py tests/gds/make_cases.py
	python3 tests/gds/make_cases.py $(GDS_BASE) $(GDS_COMPARE)
	$(EXPECT) pass gds-same $(GDS_COMPARE)/same.log 'PASS gds_layers: no layer differs' \
	  $(call gds_layers,same)
	$(EXPECT) fail gds-moved $(GDS_COMPARE)/moved.log \
	  "1 instance of cells differ \($$(cat $(GDS_COMPARE)/moved.name) .* moved .*front-end layers differ .*Gate drawing 7/0" \
	  $(call gds_layers,moved) --metal-only
	$(EXPECT) pass gds-routed $(GDS_COMPARE)/routed.log 'all back-end: V2 drawing 25/0, M3 drawing 30/0; 0 via placements' \
	  $(call gds_layers,routed) --metal-only --out $(GDS_COMPARE)/routed_layers.txt
	$(EXPECT) pass gds-via $(GDS_COMPARE)/via.log \
	  'all back-end: M2 drawing 20/0, V2 drawing 25/0, M3 drawing 30/0; 1 via placement and' \
	  $(call gds_layers,via) --metal-only
	$(EXPECT) fail gds-redrawn $(GDS_COMPARE)/redrawn.log 'cell definitions differ \(INV' \
	  $(call gds_layers,redrawn) --metal-only
	$(EXPECT) fail gds-unmapped $(GDS_COMPARE)/unmapped.log "outside the kit's layer map differ \(63/0\)" \
	  $(call gds_layers,unmapped) --metal-only
	$(EXPECT) fail gds-truncated $(GDS_COMPARE)/truncated.log 'cannot read .*truncated.gds' \
	  $(call gds_layers,truncated) --metal-only
	$(EXPECT) fail gds-no-top $(GDS_COMPARE)/no_top.log 'has no cell gokarna_dm_missing' \
	  $(call gds_layers,same) --metal-only --top gokarna_dm_missing
	@echo "PASS gds-layers-check: every case passed or failed as expected"
