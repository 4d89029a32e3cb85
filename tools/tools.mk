# Tool commands

THREADS ?= 8

# Synthesis
SYNTHESIZE = gatesyn tools/synth.tcl

# Place and route
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit

# Simulation
SIMULATOR_BUILD = poppy verilate --binary --timing -j $(THREADS) -Wno-fatal
SIMULATOR_LIBRARY = -v

# Equivalence
EQUIVALENCE = tclsh tools/eqcheck.tcl
EQUIVALENCE_UNIT = tclsh tools/eqcheck_unit.tcl
MUTANT_PROOF = tclsh tools/mutant_proof.tcl

# Versions, for the stage stamps
TOOL_VERSIONS = $(shell gatesyn --version 2>&1 | head -1; laypnr -version 2>&1 | head -1)
