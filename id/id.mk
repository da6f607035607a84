# Release 1.4: the ID register at 0x014, added by a metal-only ECO on spare cells. Release 1.3's sources with the
# patches in id/ are applied to a copy under build/spare_eco/src.

ID_SRC := build/spare_eco/src
ID_PATCHES := id/rtl.patch id/bench.patch
ID_WORK := build/id_bench
ID_BEFORE := $(ID_WORK)/before

# the runs that the bench patch adds or changes
ID_RUNS := id ahb

# the runs are made again through the makefile that make was started with
ID_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: id-src id-bench id-bench-before id-run

# release 1.3's rtl/ and tb/ with every patch of the list applied; a missing patch or one that no longer
# applies stops here
$(ID_SRC)/applied: $(LP_SRC)/applied $(wildcard $(ID_PATCHES))
	rm -rf $(ID_SRC)
	mkdir -p $(ID_SRC)
	cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(ID_SRC)/
	for patch in $(ID_PATCHES); do \
	  test -f $$patch || { echo "FAIL id-src: $$patch is missing"; exit 1; }; \
	  patch -d $(ID_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@
id-src: $(ID_SRC)/applied

# One run of the bench at sign-off's clocks: ID_RUN on the RTL in ID_RTL/rtl with the bench in ID_TB/tb, logged
# in ID_OUT. The design's files come in design.json's order, and a file that the RTL patch adds comes last.
ID_RUN ?= id
ID_RTL ?= $(ID_SRC)
ID_TB ?= $(ID_SRC)
ID_OUT ?= $(ID_WORK)/after
id_design_files = $(patsubst rtl/%,$(ID_RTL)/rtl/%,$(DESIGN_RTL))
id-run:
	mkdir -p $(ID_OUT)
	printf '%s\n' sim/asap7_cells.sv $(MEMORY_MODEL) $(id_design_files) > $(ID_OUT)/$(ID_RUN).f
	for file in $(ID_RTL)/rtl/*.sv; do \
	  case " $(id_design_files) " in *" $$file "*) ;; *) echo $$file >> $(ID_OUT)/$(ID_RUN).f ;; esac; \
	done
	printf '%s\n' $(ID_TB)/tb/gokarna_dm_ref_pkg.sv $(ID_TB)/tb/gokarna_dm_tb.sv >> $(ID_OUT)/$(ID_RUN).f
	$(call SIMULATE_CACHED,$(ID_WORK)/cache) -f $(ID_OUT)/$(ID_RUN).f --top gokarna_dm_tb --seed 1 +test=$(ID_RUN) \
	  +period_ns=1 +hclk_period_ns=2 > $(ID_OUT)/$(ID_RUN).log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(ID_OUT)/$(ID_RUN).log && \
	    ! grep -q '^BENCH FAIL' $(ID_OUT)/$(ID_RUN).log; then \
	    echo "PASS id-bench $(ID_RUN): $$(grep -c '^' $(ID_OUT)/$(ID_RUN).log) lines in $(ID_OUT)/$(ID_RUN).log"; \
	  else \
	    grep -m 5 'check failed' $(ID_OUT)/$(ID_RUN).log; \
	    echo "FAIL id-bench $(ID_RUN): simulator exit $$status, see $(ID_OUT)/$(ID_RUN).log"; exit 1; \
	  fi

# the new and changed runs on release 1.4's sources
id-bench: $(ID_SRC)/applied
	status=0; \
	for run in $(ID_RUNS); do \
	  $(ID_MAKE) id-run ID_RUN=$$run ID_RTL=$(ID_SRC) ID_TB=$(ID_SRC) ID_OUT=$(ID_WORK)/after || status=1; \
	done; exit $$status

# The patched bench on release 1.3's RTL, which has no ID, must fail in the id run at its first ID read.
$(ID_BEFORE)/applied: $(LP_SRC)/applied id/bench.patch
	rm -rf $(ID_BEFORE)
	mkdir -p $(ID_BEFORE)
	cp -r $(LP_SRC)/tb $(ID_BEFORE)/
	patch -d $(ID_BEFORE) -p1 --forward --no-backup-if-mismatch < id/bench.patch
	touch $@

id-bench-before: $(ID_BEFORE)/applied
	$(EXPECT) fail id-bench-before $(ID_BEFORE)/expect.log 'check failed in id: read of 014 \(size 2\) got ERROR, expected OKAY' \
	  $(ID_MAKE) id-run ID_RUN=id ID_RTL=$(LP_SRC) ID_TB=$(ID_BEFORE) ID_OUT=$(ID_BEFORE)/run
	@echo "PASS id-bench-before: the id run fails on release 1.3 as expected"
