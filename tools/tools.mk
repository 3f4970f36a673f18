# SYNTHESIS
SYNTH_TOOL := gatesyn
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null)
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_CMD = $(SYNTH_TOOL) $(SYNTH_SCRIPT)
SYNTH_LINT_CMD = $(SYNTH_TOOL) lint --rules chip --top pauillac_isp --threads 2
# Relaxed clocks and failed proofs, shown after each synthesis run.
SYNTH_NOTES = grep -E 'FLOW-04[012]|PROOF-001'

# EQUIVALENCE
EQUIV_TOOL := eqcheck
EQUIV_VERSION := $(shell $(EQUIV_TOOL) --version 2>/dev/null)
EQUIV_SCRIPT := tools/equiv.sh
EQUIV_CMD = $(EQUIV_SCRIPT)

# PLACE AND ROUTE
LAYOUT_TOOL := laypnr
LAYOUT_VERSION := $(shell $(LAYOUT_TOOL) -version 2>/dev/null)
LAYOUT_CMD = $(LAYOUT_TOOL) -no_init -no_splash -threads 2 -exit

# SIMULATION
SIM_TOOL := poppy
SIM_VERSION := $(shell $(SIM_TOOL) --version 2>/dev/null)
SIM_CMD = $(SIM_TOOL) sim
