# The derivative's bench on release 1.4's RTL, whose library writes complete with no wait state, must fail in
# the ahb run at its first library write. The runs keep a simulator cache of their own.
SPM_BENCH_WORK := build/sp_bench
SPM_BEFORE := $(SPM_BENCH_WORK)/before

$(SPM_BEFORE)/applied: $(ID_SRC)/applied sp/bench.patch
	rm -rf $(SPM_BEFORE)
	mkdir -p $(SPM_BEFORE)
	cp -r $(ID_SRC)/tb $(SPM_BEFORE)/
	patch -d $(SPM_BEFORE) -p1 --forward --no-backup-if-mismatch < sp/bench.patch
	touch $@

.PHONY: sp-bench-before
sp-bench-before: $(SPM_BEFORE)/applied
	$(EXPECT) fail sp-bench-before $(SPM_BEFORE)/expect.log 'check failed in ahb: library write of 640 completed without a wait state' \
	  $(ID_MAKE) id-run ID_RUN=ahb ID_RTL=$(ID_SRC) ID_TB=$(SPM_BEFORE) ID_OUT=$(SPM_BEFORE)/run \
	  ID_WORK=$(SPM_BENCH_WORK) MEMORY=$(MEMORY_DEFAULT)
	@echo "PASS sp-bench-before: the ahb run fails on release 1.4 at its first library write as expected"
