# CHECK COMMANDS
# The project's own checks call their tools through these variables, so that a tool can be replaced here.

# FOUR-STATE SIMULATION
# run_xprop FILE_LIST, CACHE: compiles and runs the four-state bench at once, exit 1 on $error.
# Cell models are read without their specify blocks, since the run has no delays.
XPROP_SEED ?= 1
run_xprop = $(SIM) sim -f $(1) --top xprop_bench --seed $(XPROP_SEED) -nospecify --threads $(CHECK_THREADS) --cache $(2)

# A file list entry whose modules are read only where instantiated.
xprop_library = -v $(1)

# EQUIVALENCE
# Synthesis writes the RTL as the reference and the equivalence checker proves the netlist against it.
# The job templates hold what differs between the levels: the tile has one clock, the top two, which
# needs control_rule off (glitches and crossings are then unchecked).
EQ_TEMPLATE_TILE := tools/eqcheck/tile.yaml.in
EQ_TEMPLATE_TOP := tools/eqcheck/top.yaml.in
EQ_BUDGET_S ?= 1800
run_equivalence = EQ_SYNTH="$(SYNTH)" EQ_CHECKER="$(EQCHECK)" EQ_THREADS=$(CHECK_THREADS) EQ_BUDGET=$(EQ_BUDGET_S) \
  bash tools/eqcheck/run_level.sh
