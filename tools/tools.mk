# SYNTHESIS
SYNTH_THREADS ?= 8
SYNTHESIZE = gatesyn tools/synth.tcl

# PLACE AND ROUTE
PNR_THREADS ?= 8
PLACE_AND_ROUTE = laypnr -no_init -no_splash -threads $(PNR_THREADS) -exit

# SIMULATION AND EQUIVALENCE
SIMULATE = poppy sim
CHECK_EQUIVALENCE = eqcheck --config

# VERSIONS
TOOL_VERSIONS = gatesyn --version; laypnr --version; poppy --version; eqcheck --version
