# PROJECT CHECKS
# The checks' benches run four-state with a fixed seed. Cell models run without their timing checks. In the scan
# shift every register gets a unit clock-to-output delay, so that the zero-delay clock network can't race the chain.
CHECK_SIMULATE = $(SIMULATE) --seed 1 --top
CHECK_ARGUMENT_FILE = -f
CELL_MODELS_ZERO_DELAY = -DFUNCTIONAL -DUNIT_DELAY= -nospecify
CELL_MODELS_UNIT_DELAY = -DFUNCTIONAL -DUNIT_DELAY=\#1 -nospecify
