# how each step of the flow is run; the rest of the project names no tool

THREADS ?= 8

# synthesis: $(SYNTHESIZE) TOP SDC OUT_DIR SOURCES..
SYNTHESIZE = THREADS=$(THREADS) gatesyn tools/synth.tcl

# layout stages are OpenROAD Tcl scripts
LAYOUT = LAYOUT_HOOK=tools/layout_hook.tcl laypnr -threads $(THREADS) -no_splash -exit

# the layout tool draws no pictures, so OpenROAD itself reads the DEF and draws it
PICTURE = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit

# static drop on a grid: OpenROAD's own solver, the one that sign-off uses, read from the stage's DEF
IR_DROP = openroad -threads $(THREADS) -no_splash -exit

# simulation: $(SIMULATE) -f FILES.f --top TB --seed N
SIMULATE = poppy sim

# runs side by side, each on one thread, with the design built once into DIR and reused by later runs of the
# same sources: $(call SIMULATE_CACHED,DIR) -f FILES.f --top TB --seed N
SIMULATE_CACHED = poppy sim --threads 1 --build-threads 1 --cache $(1)

# gate-level runs on several threads: $(SIMULATE_THREADED) -f FILES.f --top TB --seed N
SIMULATE_THREADED = poppy sim --threads $(THREADS)

# switching activity of instance SCOPE (a dotted path) in SAIF, from FROM_PS until the run is stopped at TO_PS:
# $(SIMULATE_THREADED) ... $(call ACTIVITY,SAIF,SCOPE,FROM_PS,TO_PS)
ACTIVITY = --activity $(1) --activity-scope $(2) --activity-from $(3) -timeout $(4)

# equivalence: $(EQUIVALENCE) JOB
EQUIVALENCE = eqcheck --config

# equivalence job and its helpers
include tools/equiv.mk
