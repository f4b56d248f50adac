# RELEASE 1.6 BY FUNCTIONAL ECO
# Each grade's released top of 1.5.1, rebuilt bit for bit, with the staging-busy change of release 1.6
# (the plan, Release 1.6 by functional ECO): two gates placed and routed with every placed cell locked. No
# spare cell is added, and the tiles are 1.5.1's.
STATUS_DIR := build/$(TOP)$(GRADE_TAG)_status
STATUS_LOGS := $(STATUS_DIR)/logs
STATUS_REPORTS := $(STATUS_DIR)/reports
STATUS_START_DIR := $(TOP_RELEASE_DIR)
STATUS_TILE_DIR := $(TILE_RELEASE_DIR)

# The released top, which the checks, the hand-off and the pictures read.
TOP_RELEASE_DIR := $(STATUS_DIR)

# Sign-off's equivalence check and the own one take the synthesis of rtl/.
EQ_TOP_STAGES := $(STATUS_DIR)/synth_stages

# The sessions read the sign-off copy of the clock gate's Liberty (flow/signoff.mk writes it), so that the
# registers behind the mark banks' gates are timed. The folder is named here because this file comes
# before flow/signoff.mk.
STATUS_LIB_DIR := build/own_timing$(GRADE_TAG)/liberty
STATUS_LIBS_SS := $(patsubst $(LIB_DIR)/asap7sc7p5t_SEQ_%,$(STATUS_LIB_DIR)/asap7sc7p5t_SEQ_%,$(LIBS_SS))
STATUS_LIBS_FF := $(patsubst $(LIB_DIR)/asap7sc7p5t_SEQ_%,$(STATUS_LIB_DIR)/asap7sc7p5t_SEQ_%,$(LIBS_FF))
STATUS_MACRO_LIBS := $(foreach sram,$(TOP_SRAMS),$(LIB_DIR)/$(sram).lib)
STATUS_TILE_LIB_SS := $(STATUS_TILE_DIR)/$(TILE)_ss.lib
STATUS_TILE_LIB_FF := $(STATUS_TILE_DIR)/$(TILE)_ff.lib
STATUS_LIBS := $(filter $(STATUS_LIB_DIR)/%,$(STATUS_LIBS_SS) $(STATUS_LIBS_FF)) $(STATUS_TILE_LIB_SS) $(STATUS_TILE_LIB_FF)
STATUS_ENV = $(TOP_ENV) REPORTS=$(STATUS_REPORTS) LIBS="$(STATUS_LIBS_SS) $(STATUS_MACRO_LIBS) $(STATUS_TILE_LIB_SS)" \
  CORNERS="SS FF" LIBS_SS="$(STATUS_LIBS_SS) $(STATUS_MACRO_LIBS) $(STATUS_TILE_LIB_SS)" \
  LIBS_FF="$(STATUS_LIBS_FF) $(STATUS_MACRO_LIBS) $(STATUS_TILE_LIB_FF)" \
  TILE_LIB_SS=$(STATUS_TILE_LIB_SS) TILE_LIB_FF=$(STATUS_TILE_LIB_FF) RCX_RULES=$(RCX_RULES)

# status_run LOG, COMMAND: runs a step of the ECO into its log and appends the wall time.
status_run = mkdir -p $(dir $(1)); start=$$(date +%s); \
  if ! $(2) > $(1) 2>&1; then echo "failed, see $(1)"; exit 1; fi; \
  echo "runtime_s $$(( $$(date +%s) - start ))" | tee -a $(1)

# The start must be the grade's 1.5.1 top bit for bit.
STATUS_START_SUMS := eco/start.sha256
define status_start
	@grep ' $(STATUS_START_DIR)/final.def$$' $(STATUS_START_SUMS) | sha256sum --quiet -c - \
	  || { echo "$(STATUS_START_DIR)/final.def is not the routed layout that $(STATUS_START_SUMS) gives for it"; exit 1; }
endef

.PHONY: status status-synth
status: $(STATUS_DIR)/final.gds $(STATUS_DIR)/final.png $(STATUS_DIR)/synth.v
status-synth: $(STATUS_DIR)/synth.v

# RESYNTHESIS OF THE TOP
# The grade's top script and settings on rtl/. The layout does not use it. Sign-off's equivalence check
# compares the layout with it, and its stages are the own equivalence check's way from the RTL.
$(STATUS_DIR)/synth.inputs: $(TOP_MACRO_LIBS) $(TOP_MACRO_LEFS) FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SDC_LAYOUT) $(TOP_SDC_SHARED) $(SYNTH_SCRIPT) $(TOP_MACRO_LIBS),$(LIBS_SS) $(TOP_DONT_USE) threads=$(TOP_THREADS) leak_price=$(TOP_LEAK_PRICE))

$(STATUS_DIR)/synth.v: $(STATUS_DIR)/synth.inputs
	@echo "synthesis of $(TOP) from release 1.6's RTL"
	@mkdir -p $(STATUS_LOGS) $(STATUS_REPORTS)
	@export SYNTH_TOP=$(TOP) SYNTH_FILES="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC_LAYOUT) SYNTH_SDC_DIRS="$(TOP_SDC_DIRS)" \
	  SYNTH_LIBS="$(LIBS_SS) $(TOP_MACRO_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS)" \
	  SYNTH_RC=$(RC_SCRIPT) SYNTH_DONT_USE="$(TOP_DONT_USE)" SYNTH_TIE_LOW="$(TIE_LOW)" SYNTH_TIE_HIGH="$(TIE_HIGH)" \
	  SYNTH_THREADS=$(TOP_THREADS) SYNTH_LEAK_PRICE=$(TOP_LEAK_PRICE) SYNTH_NETLIST=$@.tmp \
	  SYNTH_REPORTS=$(STATUS_REPORTS) SYNTH_STAGES=$(STATUS_DIR)/synth_stages; \
	$(call status_run,$(STATUS_LOGS)/synth.log,$(run_synth))
	@mv $@.tmp $@

# FUNCTIONAL CHANGE
# The edits are two gates in front of the staging-busy register (flow/top/status_edits.tcl). Release 1.2's
# stage, without its spare cells, places them next to the cells they connect and routes the touched nets
# again.
STATUS_EDITS := flow/top/status_edits.tcl

$(STATUS_DIR)/function.inputs: $(STATUS_START_DIR)/final.odb $(STATUS_LIBS) FORCE
	$(call stamp,$(STATUS_START_DIR)/final.odb $(STATUS_EDITS) flow/top/eco_function.tcl flow/common/eco_edits.tcl flow/common/freeze.tcl flow/common/open.tcl $(TOP_SDC_LAYOUT) $(TOP_SDC_SHARED) $(STATUS_LIBS) $(ROUTER_SETTINGS),spares=0)

$(STATUS_DIR)/function.odb: $(STATUS_DIR)/function.inputs
	@echo "functional ECO of $(TOP) on the routed 1.5.1 database"
	$(status_start)
	@mkdir -p $(STATUS_REPORTS)
	@export $(STATUS_ENV) ECO_SPARES=0 IN_DB=$(STATUS_START_DIR)/final.odb SDC=$(TOP_SDC_LAYOUT) \
	  ECO_EDITS=$(STATUS_EDITS) OUT_DB=$@.tmp OUT_DEF=$(STATUS_DIR)/function.def; \
	$(call status_run,$(STATUS_LOGS)/function.log,$(call run_layout,$(TOP_THREADS),flow/top/eco_function.tcl))
	@grep -h "^eco_function:" $(STATUS_LOGS)/function.log
	@mv $@.tmp $@

# Hold and setup repair on the changed nets, with every placed cell locked.
$(STATUS_DIR)/hold.inputs: $(STATUS_DIR)/function.odb FORCE
	$(call stamp,$(STATUS_DIR)/function.odb flow/top/eco.tcl flow/common/open.tcl $(TOP_SDC_LAYOUT) $(TOP_SDC_SHARED) $(STATUS_LIBS) $(ROUTER_SETTINGS),$(TOP_ECO_SETTINGS) lock_placed=1)

$(STATUS_DIR)/hold.odb: $(STATUS_DIR)/hold.inputs
	@echo "hold ECO of $(TOP) after the functional change"
	@export $(STATUS_ENV) $(TOP_ECO_SETTINGS) ECO_LOCK_PLACED=1 IN_DB=$(STATUS_DIR)/function.odb SDC=$(TOP_SDC_LAYOUT) \
	  OUT_DB=$@.tmp OUT_DEF=$(STATUS_DIR)/hold.def; \
	$(call status_run,$(STATUS_LOGS)/hold.log,$(call run_layout,$(TOP_THREADS),flow/top/eco.tcl))
	@grep -h "^eco:" $(STATUS_LOGS)/hold.log
	@mv $@.tmp $@

# FILL AND FINAL VIEWS
$(STATUS_DIR)/final.inputs: $(STATUS_DIR)/hold.odb FORCE
	$(call stamp,$(STATUS_DIR)/hold.odb flow/top/final.tcl flow/top/scan_trace.tcl flow/top/clock_figures.tcl flow/common/open.tcl $(TOP_SDC_LAYOUT) $(TOP_SDC_SHARED) $(STATUS_LIBS) $(TOP_TILE_CHAINS),$(FILL_CELLS) $(RCX_RULES))

$(STATUS_DIR)/final.odb: $(STATUS_DIR)/final.inputs
	@echo "fill and final views of $(TOP) after the ECO"
	@export $(STATUS_ENV) IN_DB=$(STATUS_DIR)/hold.odb SDC=$(TOP_SDC_LAYOUT) FILL_CELLS="$(FILL_CELLS)" \
	  TILE_SCAN_CHAINS=$(TOP_TILE_CHAINS) OUT_CHAINS=$(STATUS_DIR)/scan_chains.txt \
	  OUT_DB=$@.tmp OUT_DEF=$(STATUS_DIR)/final.def OUT_NETLIST=$(STATUS_DIR)/final.v; \
	$(call status_run,$(STATUS_LOGS)/final.log,$(call run_layout,$(TOP_THREADS),flow/top/final.tcl))
	@grep -h "^final:\|^clocks:\|^scan_trace:" $(STATUS_LOGS)/final.log | cut -c1-400
	@mv $@.tmp $@

$(STATUS_DIR)/final.gds: $(STATUS_DIR)/final.odb $(STATUS_TILE_DIR)/final.gds flow/top/stream.py
	@echo "GDS of $(TOP) after the functional ECO"
	@$(call status_run,$(STATUS_LOGS)/gds.log,$(PYTHON) flow/top/stream.py --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS) --def $(STATUS_DIR)/final.def --cells $(CELL_GDS) \
	  --block $(TILE)=$(STATUS_TILE_DIR)/final.gds --black-box '$(TOP_BLACK_BOXES)' --top $(TOP) --out $@.tmp)
	@grep -h "^stream:" $(STATUS_LOGS)/gds.log
	@mv $@.tmp $@

$(STATUS_DIR)/final.png: $(STATUS_DIR)/final.odb flow/top/picture.tcl
	@export TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS) $(TOP_MACRO_LEFS)" IN_DEF=$(STATUS_DIR)/final.def OUT_PNG=$@; \
	$(call status_run,$(STATUS_LOGS)/final_picture.log,$(call run_picture,flow/top/picture.tcl))
