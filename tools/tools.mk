# TOOL COMMANDS
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
PNR := laypnr -exit -no_init -no_splash
OPENROAD := openroad -exit -no_init -no_splash
SIM := poppy
EQCHECK := eqcheck
SIGNOFF := signoff

# STEP COMMANDS
# Synthesis takes its settings from the SYNTH_* variables that the calling rule exports.
run_synth = $(SYNTH) $(SYNTH_SCRIPT)
run_layout = $(PNR) -threads $(1) $(2)

# OpenROAD draws the pictures from DEF, since it can't read the router's database.
run_picture = QT_QPA_PLATFORM=offscreen $(OPENROAD) $(1)
