# Release 1.6: release 1.4 with each library copy in one single-port memory on clk. Its sources are release
# 1.4's with the patches in sp/, in build/top_sp/src.

SPM := build/top_sp
SPM_SRC := $(SPM)/src
SPM_PATCHES := sp/rtl.patch sp/bench.patch chan/sp.patch chan/bench.patch
SPM_WORK := build/sp_work
SPM_MEMORY := fakeram7_256x32

.PHONY: sp-src sp-bench

# release 1.4's rtl/ and tb/ with the derivative's patches; a missing patch or one that no longer applies
# stops here
$(SPM_SRC)/applied: $(ID_SRC)/applied $(wildcard $(SPM_PATCHES))
	rm -rf $(SPM_SRC)
	mkdir -p $(SPM_SRC)
	cp -r $(ID_SRC)/rtl $(ID_SRC)/tb $(SPM_SRC)/
	for patch in $(SPM_PATCHES); do \
	  test -f $$patch || { echo "FAIL sp-src: $$patch is missing"; exit 1; }; \
	  patch -d $(SPM_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@
sp-src: $(SPM_SRC)/applied

# every run of the derivative's bench on its RTL at sign-off's clocks, with the single-port memory's model and
# a simulator cache of its own
SPM_RUNS := workload quarter idle swap sets enables creset creset_sweep freset powerup ahb scan
sp-bench: $(SPM_SRC)/applied
	status=0; \
	for run in $(SPM_RUNS); do \
	  $(ID_MAKE) id-run ID_RUN=$$run ID_RTL=$(SPM_SRC) ID_TB=$(SPM_SRC) ID_OUT=$(SPM_WORK)/bench \
	    ID_WORK=$(SPM_WORK) MEMORY=$(SPM_MEMORY) || status=1; \
	done; exit $$status
