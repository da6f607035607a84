# The library memory of a build is a row of flow/top/memories.tsv, named by MEMORY, and the first row is the
# default. A configuration with another memory sets MEMORY for its own targets or on a sub-make's command line.
# MEMORY is exported, so the layout and check scripts read the same row.
MEMORY_TABLE := flow/top/memories.tsv
MEMORY_DEFAULT := $(shell awk -F'\t' '!/^#/ && NF {print $$1; exit}' $(MEMORY_TABLE))
MEMORY ?= $(MEMORY_DEFAULT)
export MEMORY

# $(call memory_field,COLUMN) of MEMORY's row, with commas as spaces. The lookup is made when a recipe expands
# it, so that a target's own MEMORY counts; a prerequisite list takes the global one. $(call memory_row,NAME,COLUMN)
# is the same for a named row.
memory_row = $(or $(shell awk -F'\t' -v name='$(1)' '$$1 == name {gsub(",", " ", $$$(2)); print $$$(2)}' \
  $(MEMORY_TABLE)),$(error MEMORY $(1) is not a row of $(MEMORY_TABLE)))
memory_field = $(call memory_row,$(MEMORY),$(1))
MEMORY_CLOCK_PINS = $(call memory_field,2)
MEMORY_LIB = $(FLOW_HOME)/platforms/asap7/$(call memory_field,3)
MEMORY_LEF = $(FLOW_HOME)/platforms/asap7/$(call memory_field,4)
MEMORY_MODEL = $(call memory_field,5)
MEMORY_SESSION := flow/top/memory.tcl $(MEMORY_TABLE)
