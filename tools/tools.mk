# TOOL COMMANDS
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
PNR := laypnr -exit -no_init -no_splash
OPENROAD := openroad -exit -no_init -no_splash
STA := sta -no_init -no_splash -exit
SIM := poppy
EQCHECK := eqcheck
SIGNOFF := signoff

# Settings of the layout tool's own that the top's layout stages read after opening the design; empty
# for a tool that has none.
ROUTER_SETTINGS := tools/layout_settings.tcl

# STEP COMMANDS
# Synthesis takes its settings from the SYNTH_* variables that the calling rule exports.
run_synth = $(SYNTH) $(SYNTH_SCRIPT)
run_layout = $(PNR) -threads $(1) $(2)

# OpenROAD draws the pictures from DEF, since it can't read the router's database.
run_picture = QT_QPA_PLATFORM=offscreen $(OPENROAD) $(1)

# GATE-LEVEL BENCHES
# run_gate_bench FILE_LIST, TOP, CACHE: compiles and runs a bench at once, exit 1 on $error. Cell
# models are read without their specify blocks, since the run has no delays.
run_gate_bench = $(SIM) sim -f $(1) --top $(2) --seed 1 -nospecify --threads $(CHECK_THREADS) --cache $(3)

# RTL UNIT BENCHES
# run_rtl_bench FILE_LIST, TOP, CACHE, THREADS: compiles and runs an RTL bench at once, exit 1 on $error.
# The kit's clock gate model is read without its specify block.
run_rtl_bench = $(SIM) sim -f $(1) --top $(2) --seed 1 -nospecify --threads $(4) --cache $(3)
