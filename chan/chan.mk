# The channel mend's bench patch on releases 1.4 and 1.6 before the mend. The prerequisites name ID_SRC, so
# this file is read after id/id.mk and sp/sp.mk.
ifeq ($(and $(ID_SRC),$(SPM_MEMORY)),)
$(error chan/chan.mk must be read after id/id.mk and sp/sp.mk)
endif

CHAN_WORK := build/chan_bench
CHAN_BEFORE := $(CHAN_WORK)/before

# a link that lets the late acknowledge of a cut commit answer its read-back hands the read-back's reply to
# the library read that waits behind it
CHAN_CAUGHT := check failed in freset: read of 7c4 returned 00000000, expected [0-9a-f]{8}

# release 1.4 before the mend, its bench with the patch
$(CHAN_BEFORE)/1.4/applied: $(ID_SRC)/applied chan/bench.patch
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(ID_SRC)/tb $(@D)/
	patch -d $(@D) -p1 --forward --no-backup-if-mismatch < chan/bench.patch
	touch $@

# release 1.6 before the mend, release 1.4's sources with the derivative's patches and this one
CHAN_SP_PATCHES := sp/rtl.patch sp/bench.patch chan/bench.patch
$(CHAN_BEFORE)/1.6/applied: $(ID_SRC)/applied $(CHAN_SP_PATCHES)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(ID_SRC)/rtl $(ID_SRC)/tb $(@D)/
	for patch in $(CHAN_SP_PATCHES); do \
	  patch -d $(@D) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# The freset run must fail on both, each with a simulator cache of its own.
.PHONY: chan-bench-before
chan-bench-before: $(CHAN_BEFORE)/1.4/applied $(CHAN_BEFORE)/1.6/applied
	$(EXPECT) fail chan-bench-before-1.4 $(CHAN_BEFORE)/1.4/expect.log '$(CHAN_CAUGHT)' \
	  $(ID_MAKE) id-run ID_RUN=freset ID_RTL=$(ID_SRC) ID_TB=$(CHAN_BEFORE)/1.4 ID_OUT=$(CHAN_BEFORE)/1.4/run \
	  ID_WORK=$(CHAN_BEFORE)/1.4 MEMORY=$(MEMORY_DEFAULT)
	$(EXPECT) fail chan-bench-before-1.6 $(CHAN_BEFORE)/1.6/expect.log '$(CHAN_CAUGHT)' \
	  $(ID_MAKE) id-run ID_RUN=freset ID_RTL=$(CHAN_BEFORE)/1.6 ID_TB=$(CHAN_BEFORE)/1.6 ID_OUT=$(CHAN_BEFORE)/1.6/run \
	  ID_WORK=$(CHAN_BEFORE)/1.6 MEMORY=$(SPM_MEMORY)
	@echo "PASS chan-bench-before: the freset run fails on releases 1.4 and 1.6 before the mend as expected"
