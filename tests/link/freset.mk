# the fabric link and feeder of releases 1.4 and 1.6, with and without the flush after a fabric reset, the link's
# own reset swept over every handshake; releases 1.2 and 1.5 have release 1.4's link and feeder files. id.mk,
# which sets ID_SRC, is read after this file, so its folder is named here and checked in the recipes
FRESET := build/link_freset
FRESET_BASE := build/spare_eco/src
FRESET_CLOCKS := 2.0/2.0 1.6/2.0 1.0/1.0 3.0/0.5
FRESET_SECONDS := 150
FRESET_MEMORY := fakeram7_256x32
FRESET_CAUGHT := link_freset_sweep: check stale reply failed

freset_base_check = [ "$(ID_SRC)" = "$(FRESET_BASE)" ] || { echo "FAIL $(1): release 1.4's sources are in $(ID_SRC)"; exit 1; }

# $(call freset_tree,FROM,PATCH): the rtl/ folder of FROM copied next to the target and patched
freset_tree = rm -rf $(@D) && mkdir -p $(@D) && cp -r $(1)/rtl $(@D)/ && \
  patch -d $(@D) -p1 --forward --no-backup-if-mismatch < $(2) && touch $@

# release 1.4 with the mend, release 1.6 as built and release 1.6 with the mend
$(FRESET)/chan/applied: chan/rtl.patch $(FRESET_BASE)/applied
	@$(call freset_base_check,link-freset)
	$(call freset_tree,$(FRESET_BASE),$<)

$(FRESET)/sp/applied: sp/rtl.patch $(FRESET_BASE)/applied
	@$(call freset_base_check,link-freset)
	$(call freset_tree,$(FRESET_BASE),$<)

$(FRESET)/sp_chan/applied: chan/sp.patch $(FRESET)/sp/applied
	$(call freset_tree,$(FRESET)/sp,$<)

freset_files_1.4 = sim/asap7_cells.sv \
  $(addprefix $(1)/,dm_chan_pkg.sv dm_sync.sv dm_clkgate.sv dm_feeder.sv dm_fabric_link.sv) tests/link/freset_tb.sv
freset_files_1.6 = sim/asap7_cells.sv $(call memory_row,$(FRESET_MEMORY),5) \
  $(addprefix $(1)/,dm_chan_pkg.sv dm_sync.sv dm_clkgate.sv dm_libram.sv dm_feeder.sv dm_fabric_link.sv) \
  tests/link/freset_tb.sv
freset_defines_1.4 :=
freset_defines_1.6 := -DDM_SINGLE_PORT
freset_log = $(2)/clk$${pair%/*}_hclk$${pair\#*/}.log

# $(call freset_sweep,RTL,OUT,RELEASE,DEFINES): the bench on the sources in folder RTL of release RELEASE at every
# clock pair, the first pair alone to build the cache, then the others with at most THREADS runs side by side; a
# verdict line for each pair, with the count of each check that failed, and one for all. The recipe holds no
# single quote, so that it also runs under sh -c.
freset_sweep = mkdir -p $(2) && printf "%s\n" $(call freset_files_$(3),$(1)) > $(2)/files.f && first=1 && running=0 && \
  for pair in $(FRESET_CLOCKS); do \
    run="timeout $(FRESET_SECONDS) $(call SIMULATE_CACHED,$(2)/cache) -f $(2)/files.f --top freset_tb --seed 1 \
      $(freset_defines_$(3)) $(4) +period_ns=$${pair%/*} +hclk_period_ns=$${pair\#*/}"; \
    if [ $$first = 1 ]; then \
      $$run > $(freset_log) 2>&1; echo $$? > $(freset_log).status; first=0; \
    else \
      { $$run > $(freset_log) 2>&1; echo $$? > $(freset_log).status; } & \
      running=$$((running + 1)); \
      if [ $$running -ge $(THREADS) ]; then wait; running=0; fi; \
    fi; \
  done; \
  wait; \
  failed=0; \
  for pair in $(FRESET_CLOCKS); do \
    status=$$(cat $(freset_log).status); \
    summary=$$(grep "^link_freset_sweep: [0-9]* points" $(freset_log)); \
    if [ "$$status" = 0 ] && echo "$$summary" | grep -q "operations, all passed$$"; then \
      echo "PASS link-freset-sweep release $(3) clk $${pair%/*} hclk $${pair\#*/}: $$summary"; \
    else \
      failed=$$((failed + 1)); \
      echo "FAIL link-freset-sweep release $(3) clk $${pair%/*} hclk $${pair\#*/}: exit $$status, $${summary:-no summary}, see $(freset_log)"; \
      grep -o "check failed in link_freset_sweep: .*" $(freset_log) | head -n 1 | sed "s/^/  /"; \
      grep "^link_freset_sweep: check .* failed [0-9]* times$$" $(freset_log) | sed "s/^/  /"; \
    fi; \
  done; \
  if [ $$failed = 0 ]; then \
    echo "PASS link-freset-sweep: $(words $(FRESET_CLOCKS)) clock pairs of release $(3) in $(1)"; \
  else \
    echo "FAIL link-freset-sweep: $$failed of $(words $(FRESET_CLOCKS)) clock pairs of release $(3) in $(1) failed"; exit 1; \
  fi

.PHONY: link-freset-sweep link-freset-before

# each channel operation of both releases with the flush, the link's reset asserted after every hclk edge from
# the operation's start to 4 edges after the synchronized ack falls, for 1, 2, 4 and 24 edges, at 16 phases between
# the clocks, then a read-back, library accesses, a commit and NOVALID reads, each checked for its own answer;
# fails at any pair whose bench fails, hangs or ends without its summary
link-freset-sweep: $(FRESET)/chan/applied $(FRESET)/sp_chan/applied tests/link/freset_tb.sv
	@status=0; \
	( $(call freset_sweep,$(FRESET)/chan/rtl,$(FRESET)/sweep/1.4,1.4,-DDM_FLUSH) ) || status=1; \
	( $(call freset_sweep,$(FRESET)/sp_chan/rtl,$(FRESET)/sweep/1.6,1.6,-DDM_FLUSH) ) || status=1; \
	if [ $$status = 0 ]; then \
	  echo "PASS link-freset-sweep: releases 1.4 and 1.6 with the flush at $(words $(FRESET_CLOCKS)) clock pairs"; \
	else \
	  echo "FAIL link-freset-sweep: release 1.4 or 1.6 with the flush failed"; exit 1; \
	fi

# both releases before the mend, whose link takes the late ack of a cut operation as the answer to its read-back, must
# fail with the check that each completion has a run of its own
link-freset-before: $(FRESET_BASE)/applied $(FRESET)/sp/applied tests/link/freset_tb.sv
	@$(call freset_base_check,link-freset-before)
	@$(EXPECT) fail link-freset-1.4 $(FRESET)/before/1.4.log '$(FRESET_CAUGHT)' \
	  sh -c '$(call freset_sweep,$(FRESET_BASE)/rtl,$(FRESET)/before/1.4,1.4,)'
	@$(EXPECT) fail link-freset-1.6 $(FRESET)/before/1.6.log '$(FRESET_CAUGHT)' \
	  sh -c '$(call freset_sweep,$(FRESET)/sp/rtl,$(FRESET)/before/1.6,1.6,)'
	@echo "PASS link-freset-before: releases 1.4 and 1.6 before the mend failed the stale reply check"
