# ------------------------------------------------------------------
# tools.mk          Tool names and their common options
# ------------------------------------------------------------------

# Tools
SYNTH_TOOL  := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL    := poppy
EQUIV_TOOL  := eqcheck

# Threads, pinned so that runs repeat exactly
SYNTH_THREADS  ?= 4
LAYOUT_THREADS ?= 4

# Synthesis
SYNTH_SCRIPT := tools/synth.tcl
SYNTH         = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# Layout, one session a stage, with the tool's own commands behind procs
LAYOUT       = $(LAYOUT_TOOL) -no_init -no_splash -threads $(LAYOUT_THREADS)
LAYOUT_HOOKS := tools/hooks.tcl

# Simulation: compiles and runs in one call
SIM = $(SIM_TOOL) sim

# $(call sim_run,FILE_LIST,TOP,SEED)
sim_run = $(SIM) -f $(1) --top $(2) --seed $(3)

# Equivalence, from a job file that also sets its threads
EQUIV = $(EQUIV_TOOL) --config

# Warning of a timing view's pin without an arc, which the view read-back
# judges itself
LAYOUT_ARCLESS_PIN := STA-9716.*has no timing group

# Versions, for the content stamps of each stage
TOOL_VERSIONS = $(shell $(SYNTH_TOOL) --version 2>&1 | head -1; $(LAYOUT_TOOL) -version 2>&1 | head -1)

# Equivalence jobs
include tools/equiv.mk
