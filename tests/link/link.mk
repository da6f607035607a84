# the fabric link of release 1.1 alone, with a model of the compute side

LINK := build/link
LINK_CLOCKS := 0.833/2.0 0.9/2.0 1.25/2.0 1.0/1.7 1.0/3.1 1.0/2.0
LINK_SECONDS := 60
link_files = sim/asap7_cells.sv $(addprefix $(ECO_SRC)/rtl/,dm_chan_pkg.sv dm_sync.sv dm_clkgate.sv) $(1) \
  tests/link/link_tb.sv
link_log = $(2)/clk$${pair%/*}_hclk$${pair\#*/}.log

# $(call link_sweep,LINK_SOURCE,OUT,CLOCKS): the first pair alone, which builds the design into the cache, then
# the others side by side; a verdict line for each pair, with the checks that failed, and one for all. The
# recipe holds no single quote, so that it also runs under sh -c.
link_sweep = mkdir -p $(2) && printf "%s\n" $(call link_files,$(1)) > $(2)/files.f && first=1 && \
  for pair in $(3); do \
    run="timeout $(LINK_SECONDS) $(call SIMULATE_CACHED,$(2)/cache) -f $(2)/files.f --top link_tb --seed 1 \
      +period_ns=$${pair%/*} +hclk_period_ns=$${pair\#*/}"; \
    if [ $$first = 1 ]; then \
      $$run > $(link_log) 2>&1; echo $$? > $(link_log).status; first=0; \
    else \
      { $$run > $(link_log) 2>&1; echo $$? > $(link_log).status; } & \
    fi; \
  done; \
  wait; \
  failed=0; \
  for pair in $(3); do \
    status=$$(cat $(link_log).status); \
    summary=$$(grep "^link_sweep: [0-9]* points" $(link_log)); \
    if [ "$$status" = 0 ] && echo "$$summary" | grep -q "handshakes, all passed$$"; then \
      echo "PASS link-sweep clk $${pair%/*} hclk $${pair\#*/}: $$summary"; \
    else \
      failed=$$((failed + 1)); \
      echo "FAIL link-sweep clk $${pair%/*} hclk $${pair\#*/}: exit $$status, $${summary:-no summary}, see $(link_log)"; \
      grep -o "check failed in link_sweep: .*" $(link_log) | head -n 3 | sed "s/^/  /"; \
    fi; \
  done; \
  if [ $$failed = 0 ]; then \
    echo "PASS link-sweep: $(words $(3)) clock pairs of $(1)"; \
  else \
    echo "FAIL link-sweep: $$failed of $(words $(3)) clock pairs of $(1) failed"; exit 1; \
  fi

.PHONY: link-sweep link-sweep-faults

# a second request after every hclk edge from 4 before req falls to 4 after the synchronized ack falls, at
# 16 phases between the clocks; fails at any pair whose bench fails, hangs or ends without its summary
link-sweep: $(ECO_SRC)/applied tests/link/link_tb.sv
	@$(call link_sweep,$(ECO_SRC)/rtl/dm_fabric_link.sv,$(LINK)/release,$(LINK_CLOCKS))

# the link with the handshake dropped from its free term must fail at the two pairs where the top bench
# once let it pass, by starting a request while the last handshake closes
LINK_FREE_TERM := $(LINK)/free_term/rtl/dm_fabric_link.sv
LINK_FREE_TERM_CAUGHT := check failed in link_sweep: .*req rose while ack_sync was 1

$(LINK_FREE_TERM): tests/link/free_term.patch $(ECO_SRC)/applied
	rm -rf $(LINK)/free_term
	mkdir -p $(@D)
	cp $(ECO_SRC)/rtl/dm_fabric_link.sv $@
	patch -d $(LINK)/free_term -p1 --forward --no-backup-if-mismatch < $<

# the link whose holding register also loads while req is high must fail the hold check
LINK_HOLD_OPEN := $(LINK)/hold_open/rtl/dm_fabric_link.sv
LINK_HOLD_OPEN_CAUGHT := check failed in link_sweep: .*hold_\* changed from

$(LINK_HOLD_OPEN): tests/link/hold_open.patch $(ECO_SRC)/applied
	rm -rf $(LINK)/hold_open
	mkdir -p $(@D)
	cp $(ECO_SRC)/rtl/dm_fabric_link.sv $@
	patch -d $(LINK)/hold_open -p1 --forward --no-backup-if-mismatch < $<

link-sweep-faults: $(LINK_FREE_TERM) $(LINK_HOLD_OPEN) tests/link/link_tb.sv
	@$(EXPECT) fail link-free-term-0.833 $(LINK)/faults/free_term_0.833.log '$(LINK_FREE_TERM_CAUGHT)' \
	  sh -c '$(call link_sweep,$(LINK_FREE_TERM),$(LINK)/faults/free_term_0.833,0.833/2.0)'
	@$(EXPECT) fail link-free-term-1.0 $(LINK)/faults/free_term_1.0.log '$(LINK_FREE_TERM_CAUGHT)' \
	  sh -c '$(call link_sweep,$(LINK_FREE_TERM),$(LINK)/faults/free_term_1.0,1.0/2.0)'
	@$(EXPECT) fail link-hold-open-1.0 $(LINK)/faults/hold_open_1.0.log '$(LINK_HOLD_OPEN_CAUGHT)' \
	  sh -c '$(call link_sweep,$(LINK_HOLD_OPEN),$(LINK)/faults/hold_open_1.0,1.0/2.0)'
	@echo "PASS link-sweep-faults: the link without the handshake in its free term failed at 0.833/2.0 and 1.0/2.0 ns,"\
	  "the link whose holding register loads while req is high failed at 1.0/2.0 ns"

# the fabric link of release 1.3 with the compute side's own feeder, a compute reset swept over its handshakes;
# lp.mk, which sets LP_SRC, is read after this file, so its folder is named here and checked in the recipe
LINK_RESET := build/link_reset
LINK_RESET_SRC := build/top_lp/src
link_reset_files = sim/asap7_cells.sv \
  $(addprefix $(LINK_RESET_SRC)/rtl/,dm_chan_pkg.sv dm_sync.sv dm_clkgate.sv dm_feeder.sv) $(1) \
  tests/link/link_reset_tb.sv

# $(call link_reset_sweep,LINK_SOURCE,OUT,CLOCKS), as link_sweep, with the count of each check that failed
link_reset_sweep = mkdir -p $(2) && printf "%s\n" $(call link_reset_files,$(1)) > $(2)/files.f && first=1 && \
  for pair in $(3); do \
    run="timeout $(LINK_SECONDS) $(call SIMULATE_CACHED,$(2)/cache) -f $(2)/files.f --top link_reset_tb --seed 1 \
      +period_ns=$${pair%/*} +hclk_period_ns=$${pair\#*/}"; \
    if [ $$first = 1 ]; then \
      $$run > $(link_log) 2>&1; echo $$? > $(link_log).status; first=0; \
    else \
      { $$run > $(link_log) 2>&1; echo $$? > $(link_log).status; } & \
    fi; \
  done; \
  wait; \
  failed=0; \
  for pair in $(3); do \
    status=$$(cat $(link_log).status); \
    summary=$$(grep "^link_reset_sweep: [0-9]* points" $(link_log)); \
    if [ "$$status" = 0 ] && echo "$$summary" | grep -q "handshakes, all passed$$"; then \
      echo "PASS link-reset-sweep clk $${pair%/*} hclk $${pair\#*/}: $$summary"; \
    else \
      failed=$$((failed + 1)); \
      echo "FAIL link-reset-sweep clk $${pair%/*} hclk $${pair\#*/}: exit $$status, $${summary:-no summary}, see $(link_log)"; \
      grep -o "check failed in link_reset_sweep: .*" $(link_log) | head -n 1 | sed "s/^/  /"; \
      grep "^link_reset_sweep: check .* failed [0-9]* times$$" $(link_log) | sed "s/^/  /"; \
    fi; \
  done; \
  if [ $$failed = 0 ]; then \
    echo "PASS link-reset-sweep: $(words $(3)) clock pairs of $(1)"; \
  else \
    echo "FAIL link-reset-sweep: $$failed of $(words $(3)) clock pairs of $(1) failed"; exit 1; \
  fi

.PHONY: link-reset-sweep link-reset-sweep-faults

# the compute reset pin asserted after every hclk edge from the first of a point to 4 after the synchronized ack
# falls, for 3, 4, 10 and 40 clk edges, at 16 phases between the clocks, before a commit, a library read, a
# NOVALID read or clear, or a read-back after a fabric reset; fails at any pair whose bench fails, hangs or ends
# without its summary
link-reset-sweep: $(LINK_RESET_SRC)/applied tests/link/link_reset_tb.sv
	@[ "$(LP_SRC)" = "$(LINK_RESET_SRC)" ] || { echo "FAIL link-reset-sweep: release 1.3's sources are in $(LP_SRC)"; exit 1; }
	@$(call link_reset_sweep,$(LINK_RESET_SRC)/rtl/dm_fabric_link.sv,$(LINK_RESET)/release,$(LINK_CLOCKS))

# faulty links, each of which must fail with its own check
LINK_RESET_FAULTS := crst_req_held crst_pending_kept crst_clear_wins
LINK_RESET_FAULT_RTL := $(patsubst %,$(LINK_RESET)/%/rtl/dm_fabric_link.sv,$(LINK_RESET_FAULTS))

$(LINK_RESET_FAULT_RTL): $(LINK_RESET)/%/rtl/dm_fabric_link.sv: tests/link/%.patch $(LINK_RESET_SRC)/applied
	rm -rf $(LINK_RESET)/$*
	mkdir -p $(@D)
	cp $(LINK_RESET_SRC)/rtl/dm_fabric_link.sv $@
	patch -d $(LINK_RESET)/$* -p1 --forward --no-backup-if-mismatch < $<

link_reset_fault = $(LINK_RESET)/$(1)/rtl/dm_fabric_link.sv

link-reset-sweep-faults: $(LINK_RESET_FAULT_RTL) tests/link/link_reset_tb.sv
	@$(EXPECT) fail link-reset-req-held-1.0 $(LINK_RESET)/faults/crst_req_held_1.0.log \
	  'link_reset_sweep: check hang failed' \
	  sh -c '$(call link_reset_sweep,$(call link_reset_fault,crst_req_held),$(LINK_RESET)/faults/crst_req_held_1.0,1.0/2.0)'
	@$(EXPECT) fail link-reset-pending-kept-0.833 $(LINK_RESET)/faults/crst_pending_kept_0.833.log \
	  'link_reset_sweep: check stale commit failed' \
	  sh -c '$(call link_reset_sweep,$(call link_reset_fault,crst_pending_kept),$(LINK_RESET)/faults/crst_pending_kept_0.833,0.833/2.0)'
	@$(EXPECT) fail link-reset-clear-wins-3.1 $(LINK_RESET)/faults/crst_clear_wins_3.1.log \
	  'link_reset_sweep: check abort at h3 failed' \
	  sh -c '$(call link_reset_sweep,$(call link_reset_fault,crst_clear_wins),$(LINK_RESET)/faults/crst_clear_wins_3.1,1.0/3.1)'
	@echo "PASS link-reset-sweep-faults: the link holding req through a compute reset hung at 1.0/2.0 ns, the link"\
	  "keeping PENDING ran the aborted commit after the reset at 0.833/2.0 ns, the link letting an ABORTED clear"\
	  "win over the abort failed the abort at h3 at 1.0/3.1 ns"
