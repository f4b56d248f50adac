# RELEASE 1.3 BY METAL-ONLY ECO
# Release 1.2's routed top, rebuilt bit for bit, with the core reset taken off the staging registers by
# rewiring placed cells and the spare clusters' tie cells (flow/common/metal_edits.tcl). No cell is added,
# removed, moved or resized, and the fill stays. The tile is release 1.2's.
METAL_DIR := build/$(TOP)_metal
# The released top, which the checks, the hand-off and the pictures read.
TOP_RELEASE_DIR := $(METAL_DIR)
METAL_LOGS := $(METAL_DIR)/logs
METAL_REPORTS := $(METAL_DIR)/reports

# The changed nets are routed below this layer, and it and every layer above keep release 1.2's wiring.
METAL_ECO_ABOVE ?= M5

.PHONY: metal top-metal
metal: eco top-metal
top-metal: $(METAL_DIR)/final.gds $(METAL_DIR)/synth.v

# RESYNTHESIS OF THE TOP
# The 1.1 script and settings on release 1.3's RTL. The layout does not use it. Sign-off's equivalence
# check compares the layout with it, and its stages are the own equivalence check's way from the RTL.
$(METAL_DIR)/synth.inputs: $(TOP_MACRO_LIBS) $(TOP_MACRO_LEFS) FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SDC_LAYOUT) $(TOP_SDC_SHARED) $(SYNTH_SCRIPT) $(TOP_MACRO_LIBS),$(LIBS_SS) $(TOP_DONT_USE) threads=$(TOP_THREADS) leak_price=$(TOP_LEAK_PRICE))

$(METAL_DIR)/synth.v: $(METAL_DIR)/synth.inputs
	@echo "synthesis of $(TOP) from release 1.3's RTL"
	@mkdir -p $(METAL_LOGS) $(METAL_REPORTS)
	@export SYNTH_TOP=$(TOP) SYNTH_FILES="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC_LAYOUT) SYNTH_SDC_DIRS="$(TOP_SDC_DIRS)" \
	  SYNTH_LIBS="$(LIBS_SS) $(TOP_MACRO_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS)" \
	  SYNTH_RC=$(RC_SCRIPT) SYNTH_DONT_USE="$(TOP_DONT_USE)" SYNTH_TIE_LOW="$(TIE_LOW)" SYNTH_TIE_HIGH="$(TIE_HIGH)" \
	  SYNTH_THREADS=$(TOP_THREADS) SYNTH_LEAK_PRICE=$(TOP_LEAK_PRICE) SYNTH_NETLIST=$@.tmp \
	  SYNTH_REPORTS=$(METAL_REPORTS) SYNTH_STAGES=$(METAL_DIR)/synth_stages; \
	$(call eco_run,$(METAL_LOGS)/synth.log,$(run_synth))
	@mv $@.tmp $@

$(METAL_DIR)/metal.inputs: $(TOP_ECO_DIR)/final.odb FORCE
	$(call stamp,$(TOP_ECO_DIR)/final.odb flow/top/eco_metal.tcl flow/common/metal_edits.tcl flow/top/scan_trace.tcl flow/top/clock_figures.tcl flow/common/open.tcl $(TOP_SDC_LAYOUT) $(TOP_SDC_SHARED) $(ECO_TILE_LIB_SS) $(ECO_TILE_LIB_FF) $(TOP_TILE_CHAINS) $(ROUTER_SETTINGS),above=$(METAL_ECO_ABOVE) $(FILL_CELLS) $(RCX_RULES))

$(METAL_DIR)/final.odb: $(METAL_DIR)/metal.inputs
	@echo "metal-only ECO of $(TOP) on the routed 1.2 database"
	$(call check_start,$(TOP_ECO_DIR)/final.def)
	@export $(TOP_ECO_ENV) REPORTS=$(METAL_REPORTS) IN_DB=$(TOP_ECO_DIR)/final.odb SDC=$(TOP_SDC_LAYOUT) \
	  METAL_ECO_ABOVE=$(METAL_ECO_ABOVE) FILL_CELLS="$(FILL_CELLS)" TILE_SCAN_CHAINS=$(TOP_TILE_CHAINS) \
	  OUT_CHAINS=$(METAL_DIR)/scan_chains.txt OUT_DB=$@.tmp OUT_DEF=$(METAL_DIR)/final.def OUT_NETLIST=$(METAL_DIR)/final.v; \
	mkdir -p $(METAL_REPORTS); \
	$(call eco_run,$(METAL_LOGS)/metal.log,$(call run_layout,$(TOP_THREADS),flow/top/eco_metal.tcl))
	@grep -h "^eco_metal:\|^clocks:\|^scan_trace:" $(METAL_LOGS)/metal.log | cut -c1-400
	@mv $@.tmp $@

$(METAL_DIR)/final.gds: $(METAL_DIR)/final.odb $(TILE_ECO_DIR)/final.gds flow/top/stream.py
	@echo "GDS of $(TOP) after the metal-only ECO"
	@$(call eco_run,$(METAL_LOGS)/gds.log,$(PYTHON) flow/top/stream.py --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS) --def $(METAL_DIR)/final.def --cells $(CELL_GDS) \
	  --block $(TILE)=$(TILE_ECO_DIR)/final.gds --black-box '$(TOP_BLACK_BOXES)' --top $(TOP) --out $@.tmp)
	@grep -h "^stream:" $(METAL_LOGS)/gds.log
	@mv $@.tmp $@

$(METAL_DIR)/final.png: $(METAL_DIR)/final.odb flow/top/picture.tcl
	@export TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS) $(TOP_MACRO_LEFS)" IN_DEF=$(METAL_DIR)/final.def OUT_PNG=$@; \
	$(call eco_run,$(METAL_LOGS)/final_picture.log,$(call run_picture,flow/top/picture.tcl))
