# the selection of the six-candidate top against the model, every tile replaced by a stand-in that its own
# chains load

SELECT6 := build/select6
SELECT6_CASES := $(SELECT6)/cases.hex
SELECT6_SECONDS := 60

# The folder whose rtl/ is tested, at CANDIDATES = 6 set by the testbench. SELECT6_SRC=$(DM6_SRC) takes
# release 1.5's patched copy, built through its applied stamp, which the repository root does not have.
SELECT6_SRC ?= .
select6_source_stamp = $(filter-out ./applied,$(SELECT6_SRC)/applied)
select6_design = $(patsubst rtl/%,$(1)/rtl/%,$(filter-out rtl/dm_tile.sv,$(DESIGN_RTL)))
select6_bench = tests/select6/dm_tile_stub.sv tests/select6/select6_tb.sv

# $(call select6_run,SOURCE,OUT): the design's files in design.json's order and any that a patch adds after
# them, the tile's replaced by the stand-in; fails on a mismatch, a hang or a log without its verdict. The
# recipe holds no single quote, so that it also runs under sh -c.
select6_run = mkdir -p $(2) && printf "%s\n" sim/asap7_cells.sv $(MEMORY_MODEL) \
    $(call select6_design,$(1)) > $(2)/files.f && \
  for file in $(1)/rtl/*.sv; do \
    case " $(call select6_design,$(1)) $(1)/rtl/dm_tile.sv " in *" $$file "*) ;; *) echo $$file >> $(2)/files.f ;; esac; \
  done && \
  printf "%s\n" $(select6_bench) >> $(2)/files.f && \
  timeout $(SELECT6_SECONDS) $(call SIMULATE_CACHED,$(2)/cache) -f $(2)/files.f --top select6_tb --seed 1 \
    +cases=$(SELECT6_CASES) > $(2)/sim.log 2>&1; status=$$?; \
  grep -E "^(PASS|FAIL|select6:)|check failed" $(2)/sim.log | head -n 24; \
  if [ $$status -ne 0 ] || ! grep -q "^PASS select6" $(2)/sim.log; then \
    echo "FAIL select6: simulator exit $$status, see $(2)/sim.log"; exit 1; \
  fi

.PHONY: select6 select6-faults

$(SELECT6_CASES): tests/select6/make_cases.py model/dm_model.py
	mkdir -p $(@D)
	python3 $< --out $@

select6: $(SELECT6_CASES) $(select6_bench) $(select6_source_stamp)
	@$(call select6_run,$(SELECT6_SRC),$(SELECT6)/run)

# the top whose column generate pairs tile c with c + 3 must fail where tiles 4 and 5 leave as 5 and 6
SELECT6_PAIR_C3 := $(SELECT6)/pair_c3

$(SELECT6_PAIR_C3)/applied: tests/select6/pair_c3.patch $(select6_source_stamp) $(SELECT6_SRC)/rtl/gokarna_dm.sv
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(SELECT6_SRC)/rtl $(@D)/
	patch -d $(@D) -p1 --forward --no-backup-if-mismatch < $<
	touch $@

select6-faults: $(SELECT6_PAIR_C3)/applied $(SELECT6_CASES) $(select6_bench)
	@$(EXPECT) fail select6-pair-c3 $(SELECT6)/faults/pair_c3.log 'select6: candidate 4 left as 5 in [0-9]+ cases' \
	  sh -c '$(call select6_run,$(SELECT6_PAIR_C3),$(SELECT6)/faults/pair_c3)'
	@echo "PASS select6-faults: the top pairing tile c with c + 3 failed against the model"
