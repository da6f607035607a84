# release 1.6's link and feeder with both single-port memories, a compute reset swept over each handshake as in
# link-reset-sweep, with library writes among the operations; sp.mk, which sets SPM_SRC, may be read after this
# file, so its folder is named here and checked in the recipe
SP_LINK := build/link_sp
SP_LINK_SRC := build/top_sp/src
SP_LINK_SECONDS := 120
sp_link_files = sim/asap7_cells.sv $(call memory_row,$(SPM_MEMORY),5) \
  $(addprefix $(1)/,dm_chan_pkg.sv dm_sync.sv dm_clkgate.sv dm_libram.sv dm_feeder.sv dm_fabric_link.sv) \
  tests/link/link_reset_tb.sv
sp_link_log = $(2)/clk$${pair%/*}_hclk$${pair\#*/}.log

# $(call sp_link_sweep,RTL,OUT,CLOCKS): the sweep on the sources in folder RTL, the first pair alone to build the
# cache, then the others with at most THREADS runs side by side; a verdict line for each pair and one for all.
# The recipe holds no single quote, so that it also runs under sh -c.
sp_link_sweep = mkdir -p $(2) && printf "%s\n" $(call sp_link_files,$(1)) > $(2)/files.f && first=1 && running=0 && \
  for pair in $(3); do \
    run="timeout $(SP_LINK_SECONDS) $(call SIMULATE_CACHED,$(2)/cache) -f $(2)/files.f --top link_reset_tb --seed 1 \
      -DDM_SINGLE_PORT -DDM_FLUSH +period_ns=$${pair%/*} +hclk_period_ns=$${pair\#*/}"; \
    if [ $$first = 1 ]; then \
      $$run > $(sp_link_log) 2>&1; echo $$? > $(sp_link_log).status; first=0; \
    else \
      { $$run > $(sp_link_log) 2>&1; echo $$? > $(sp_link_log).status; } & \
      running=$$((running + 1)); \
      if [ $$running -ge $(THREADS) ]; then wait; running=0; fi; \
    fi; \
  done; \
  wait; \
  failed=0; \
  for pair in $(3); do \
    status=$$(cat $(sp_link_log).status); \
    summary=$$(grep "^link_reset_sweep: [0-9]* points" $(sp_link_log)); \
    if [ "$$status" = 0 ] && echo "$$summary" | grep -q "handshakes, all passed$$"; then \
      echo "PASS sp-link-sweep clk $${pair%/*} hclk $${pair\#*/}: $$summary"; \
    else \
      failed=$$((failed + 1)); \
      echo "FAIL sp-link-sweep clk $${pair%/*} hclk $${pair\#*/}: exit $$status, $${summary:-no summary}, see $(sp_link_log)"; \
      grep -o "check failed in link_reset_sweep: .*" $(sp_link_log) | head -n 1 | sed "s/^/  /"; \
      grep "^link_reset_sweep: check .* failed [0-9]* times$$" $(sp_link_log) | sed "s/^/  /"; \
    fi; \
  done; \
  if [ $$failed = 0 ]; then \
    echo "PASS sp-link-sweep: $(words $(3)) clock pairs of $(1)"; \
  else \
    echo "FAIL sp-link-sweep: $$failed of $(words $(3)) clock pairs of $(1) failed"; exit 1; \
  fi

.PHONY: sp-link-sweep sp-link-sweep-faults

# a commit, a library read or write, a NOVALID read or clear, or a read-back, with the compute reset pin asserted
# after every hclk edge from the first of a point to 4 after the synchronized ack falls, for 3, 4, 10 and 40 clk
# edges, at 16 phases between the clocks; after each point every word of both memories is compared with what
# the writes left
sp-link-sweep: $(SP_LINK_SRC)/applied tests/link/link_reset_tb.sv
	@[ "$(SPM_SRC)" = "$(SP_LINK_SRC)" ] || { echo "FAIL sp-link-sweep: release 1.6's sources are in $(SPM_SRC)"; exit 1; }
	@$(call sp_link_sweep,$(SP_LINK_SRC)/rtl,$(SP_LINK)/release,$(LINK_CLOCKS))

# the derivative's sources, each with one fault of the write path, each of which must fail with its own check
SP_LINK_FAULTS := sp_wdata_open sp_wdata_uncopied sp_write_both_copies sp_write_enable_kept
SP_LINK_FAULT_SRC := $(patsubst %,$(SP_LINK)/%/applied,$(SP_LINK_FAULTS))

$(SP_LINK_FAULT_SRC): $(SP_LINK)/%/applied: tests/link/%.patch $(SP_LINK_SRC)/applied
	rm -rf $(SP_LINK)/$*
	mkdir -p $(SP_LINK)/$*/rtl
	cp $(SP_LINK_SRC)/rtl/*.sv $(SP_LINK)/$*/rtl/
	patch -d $(SP_LINK)/$* -p1 --forward --no-backup-if-mismatch < $<
	touch $@

sp_link_fault = $(call sp_link_sweep,$(SP_LINK)/$(1)/rtl,$(SP_LINK)/faults/$(1)_$(subst /,_,$(2)),$(2))

sp-link-sweep-faults: $(SP_LINK_FAULT_SRC) tests/link/link_reset_tb.sv
	@$(EXPECT) fail sp-link-wdata-open-1.0 $(SP_LINK)/faults/sp_wdata_open_1.0.log \
	  'link_reset_sweep: check hold while req failed' \
	  sh -c '$(call sp_link_fault,sp_wdata_open,1.0/2.0)'
	@$(EXPECT) fail sp-link-wdata-uncopied-1.0 $(SP_LINK)/faults/sp_wdata_uncopied_1.0.log \
	  'link_reset_sweep: check written word failed' \
	  sh -c '$(call sp_link_fault,sp_wdata_uncopied,1.0/2.0)'
	@$(EXPECT) fail sp-link-write-both-copies-1.0 $(SP_LINK)/faults/sp_write_both_copies_1.0.log \
	  'link_reset_sweep: check other words failed' \
	  sh -c '$(call sp_link_fault,sp_write_both_copies,1.0/2.0)'
	@$(EXPECT) fail sp-link-write-enable-kept-1.0 $(SP_LINK)/faults/sp_write_enable_kept_1.0.log \
	  'link_reset_sweep: check other words failed' \
	  sh -c '$(call sp_link_fault,sp_write_enable_kept,1.0/2.0)'
	@echo "PASS sp-link-sweep-faults: at 1.0/2.0 ns the link whose write data follows hwdata while req is high failed"\
	  "the hold checks, the feeder that leaves the write data out of its command copy the written word, and the"\
	  "feeders that write both copies or keep the write enable through a compute reset the other words"
