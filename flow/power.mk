# RELEASE 1.4 BY POWER RECOVERY
# Release 1.3's routed tile and top, each rebuilt bit for bit, with cells swapped to a higher threshold
# where the slack allows (flow/common/power_recovery.tcl). The twins share footprint and pin shapes, so
# no cell moves and no wire changes. Each level keeps every cell on the paths of its ports, so the views,
# and with them the top's timing, keep release 1.3's arcs.
TILE_POWER_DIR := build/$(TILE)_power
TOP_POWER_DIR := build/$(TOP)_power
TILE_POWER_LOGS := $(TILE_POWER_DIR)/logs
TOP_POWER_LOGS := $(TOP_POWER_DIR)/logs
TILE_POWER_REPORTS := $(TILE_POWER_DIR)/reports
TOP_POWER_REPORTS := $(TOP_POWER_DIR)/reports

# The released tile and top, which the checks, the hand-off and the pictures read.
TILE_RELEASE_DIR := $(TILE_POWER_DIR)
TOP_RELEASE_DIR := $(TOP_POWER_DIR)

# No swap leaves a path through the cell under this setup slack at SS (ps). Both lie above the worst
# slack of their level in release 1.3 (tile +18.7 ps, top +36.1 ps in sign-off), with room for the
# difference between the stage's timing and sign-off's, so that the worst paths keep their cells.
TILE_RECOVERY_FLOOR ?= 28
TOP_RECOVERY_FLOOR ?= 45

# The sessions read the sign-off copy of the clock gate's Liberty, in which the gate passes the clock
# whatever its enable; flow/signoff.mk writes it into RECOVERY_LIB_DIR. With the platform's view, the
# registers behind the gates are left untimed and their paths look free to slow down. The folder is named
# here because this file comes before flow/signoff.mk, whose own sessions read the released tile's views.
RECOVERY_LIB_DIR := build/own_timing/liberty
RECOVERY_LIBS_SS := $(patsubst $(LIB_DIR)/asap7sc7p5t_SEQ_%,$(RECOVERY_LIB_DIR)/asap7sc7p5t_SEQ_%,$(LIBS_SS))
RECOVERY_LIBS_FF := $(patsubst $(LIB_DIR)/asap7sc7p5t_SEQ_%,$(RECOVERY_LIB_DIR)/asap7sc7p5t_SEQ_%,$(LIBS_FF))

# The clock network, the registers, the lock-up latches, the tie cells and the spare cells keep their
# cells. With the registers kept, the clock tree's loads and so every clock arrival stay those of 1.3.
RECOVERY_KEEP := clkbuf* clock_* spare_* ICG* DLL* TIE* scan_lockup* SDF* DFF*

.PHONY: power tile-power top-power
power: metal tile-power top-power
tile-power: $(TILE_POWER_DIR)/final.gds $(TILE_POWER_DIR)/$(TILE).lef $(TILE_POWER_DIR)/$(TILE)_ss.lib \
  $(TILE_POWER_DIR)/$(TILE)_tt.lib $(TILE_POWER_DIR)/$(TILE)_ff.lib
top-power: $(TOP_POWER_DIR)/final.gds

# TILE
$(TILE_POWER_DIR)/recovery.inputs: $(TILE_ECO_DIR)/final.odb $(TILE_ECO_DIR)/views.spef $(RECOVERY_LIBS_SS) $(RECOVERY_LIBS_FF) FORCE
	$(call stamp,$(TILE_ECO_DIR)/final.odb $(TILE_ECO_DIR)/views.spef $(filter $(RECOVERY_LIB_DIR)/%,$(RECOVERY_LIBS_SS) $(RECOVERY_LIBS_FF)) flow/tile/eco_power.tcl flow/common/power_recovery.tcl flow/tile/scan_chains.tcl flow/common/scan_trace.tcl flow/common/clock_report.tcl flow/common/clock_latency.tcl flow/common/timing_summary.tcl flow/common/open.tcl $(TILE_SDCS),floor=$(TILE_RECOVERY_FLOOR) $(RECOVERY_KEEP))

$(TILE_POWER_DIR)/final.odb: $(TILE_POWER_DIR)/recovery.inputs
	@echo "power recovery of $(TILE) on the routed 1.3 database"
	$(call check_start,$(TILE_ECO_DIR)/final.def)
	@export $(TILE_ENV) $(TILE_CORNERS_ENV) LIBS_SS="$(RECOVERY_LIBS_SS)" LIBS_FF="$(RECOVERY_LIBS_FF)" \
	  REPORTS=$(TILE_POWER_REPORTS) IN_DB=$(TILE_ECO_DIR)/final.odb \
	  SPEF=$(TILE_ECO_DIR)/views.spef SDC=$(TILE_SDC_LAYOUT) RECOVERY_SETUP_FLOOR=$(TILE_RECOVERY_FLOOR) \
	  RECOVERY_KEEP="$(RECOVERY_KEEP)" FILL_CELLS="$(FILL_CELLS)" TAP_CELL=$(TAP_CELL) \
	  SCAN_CHAIN_FILE=$(TILE_POWER_DIR)/scan_chains.txt OUT_DB=$@.tmp OUT_DEF=$(TILE_POWER_DIR)/final.def \
	  OUT_NETLIST=$(TILE_POWER_DIR)/final.v; \
	$(call eco_run,$(TILE_POWER_LOGS)/recovery.log,$(call run_layout,$(THREADS),flow/tile/eco_power.tcl))
	@grep -ah "^eco_power:\|^recovery:\|^clocks:\|^scan_trace:" $(TILE_POWER_LOGS)/recovery.log
	@mv $@.tmp $@

$(eval $(call tile_outputs,$(TILE_POWER_DIR)))

# TOP
# The top's recovery times the tiles by their recovered views.
TOP_POWER_ENV = $(TOP_ENV) REPORTS=$(TOP_POWER_REPORTS) LIBS="$(RECOVERY_LIBS_SS) $(ECO_MACRO_LIBS) $(TILE_POWER_DIR)/$(TILE)_ss.lib" \
  CORNERS="SS FF" LIBS_SS="$(RECOVERY_LIBS_SS) $(ECO_MACRO_LIBS) $(TILE_POWER_DIR)/$(TILE)_ss.lib" \
  LIBS_FF="$(RECOVERY_LIBS_FF) $(ECO_MACRO_LIBS) $(TILE_POWER_DIR)/$(TILE)_ff.lib" RCX_RULES=$(RCX_RULES) \
  TILE_LIB_SS=$(TILE_POWER_DIR)/$(TILE)_ss.lib TILE_LIB_FF=$(TILE_POWER_DIR)/$(TILE)_ff.lib

# Release 1.3's top, extracted as sign-off extracts it.
$(TOP_POWER_DIR)/start.spef: $(METAL_DIR)/final.odb flow/common/extract.tcl
	@echo "parasitics of $(TOP) for the power recovery"
	@mkdir -p $(@D)
	@export TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS) $(TOP_MACRO_LEFS)" RC_SCRIPT=$(RC_SCRIPT) RCX_RULES=$(RCX_RULES) \
	  IN_DEF=$(METAL_DIR)/final.def OUT_SPEF=$@.tmp; \
	$(call eco_run,$(TOP_POWER_LOGS)/start_spef.log,$(OPENROAD) -threads $(TOP_THREADS) flow/common/extract.tcl)
	@mv $@.tmp $@

$(TOP_POWER_DIR)/recovery.inputs: $(TOP_POWER_DIR)/start.spef $(METAL_DIR)/final.odb $(TILE_POWER_DIR)/$(TILE)_ss.lib $(TILE_POWER_DIR)/$(TILE)_ff.lib $(RECOVERY_LIBS_SS) $(RECOVERY_LIBS_FF) FORCE
	$(call stamp,$(METAL_DIR)/final.odb $(TOP_POWER_DIR)/start.spef $(filter $(RECOVERY_LIB_DIR)/%,$(RECOVERY_LIBS_SS) $(RECOVERY_LIBS_FF)) $(TILE_POWER_DIR)/$(TILE)_ss.lib $(TILE_POWER_DIR)/$(TILE)_ff.lib flow/top/eco_power.tcl flow/common/power_recovery.tcl flow/top/scan_trace.tcl flow/top/clock_figures.tcl flow/common/open.tcl $(TOP_SDC_LAYOUT) $(TOP_SDC_SHARED) $(TOP_TILE_CHAINS),floor=$(TOP_RECOVERY_FLOOR) $(RECOVERY_KEEP) $(FILL_CELLS) $(RCX_RULES))

$(TOP_POWER_DIR)/final.odb: $(TOP_POWER_DIR)/recovery.inputs
	@echo "power recovery of $(TOP) on the routed 1.3 database"
	$(call check_start,$(METAL_DIR)/final.def)
	@export $(TOP_POWER_ENV) IN_DB=$(METAL_DIR)/final.odb SPEF=$(TOP_POWER_DIR)/start.spef SDC=$(TOP_SDC_LAYOUT) RECOVERY_SETUP_FLOOR=$(TOP_RECOVERY_FLOOR) \
	  RECOVERY_KEEP="$(RECOVERY_KEEP)" FILL_CELLS="$(FILL_CELLS)" TILE_SCAN_CHAINS=$(TOP_TILE_CHAINS) \
	  OUT_CHAINS=$(TOP_POWER_DIR)/scan_chains.txt OUT_DB=$@.tmp OUT_DEF=$(TOP_POWER_DIR)/final.def \
	  OUT_NETLIST=$(TOP_POWER_DIR)/final.v; \
	mkdir -p $(TOP_POWER_REPORTS); \
	$(call eco_run,$(TOP_POWER_LOGS)/recovery.log,$(call run_layout,$(TOP_THREADS),flow/top/eco_power.tcl))
	@grep -h "^eco_power:\|^recovery:\|^clocks:\|^scan_trace:" $(TOP_POWER_LOGS)/recovery.log | cut -c1-400
	@mv $@.tmp $@

$(TOP_POWER_DIR)/final.gds: $(TOP_POWER_DIR)/final.odb $(TILE_POWER_DIR)/final.gds flow/top/stream.py
	@echo "GDS of $(TOP) after the power recovery"
	@$(call eco_run,$(TOP_POWER_LOGS)/gds.log,$(PYTHON) flow/top/stream.py --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS) --def $(TOP_POWER_DIR)/final.def --cells $(CELL_GDS) \
	  --block $(TILE)=$(TILE_POWER_DIR)/final.gds --black-box '$(TOP_BLACK_BOXES)' --top $(TOP) --out $@.tmp)
	@grep -h "^stream:" $(TOP_POWER_LOGS)/gds.log
	@mv $@.tmp $@

# PICTURES
$(TOP_POWER_DIR)/final.png: $(TOP_POWER_DIR)/final.odb flow/top/picture.tcl
	@export TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS) $(TOP_MACRO_LEFS)" IN_DEF=$(TOP_POWER_DIR)/final.def OUT_PNG=$@; \
	$(call eco_run,$(TOP_POWER_LOGS)/final_picture.log,$(call run_picture,flow/top/picture.tcl))

$(TILE_POWER_DIR)/final.png: $(TILE_POWER_DIR)/final.odb flow/common/picture.tcl
	@export TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" IN_DEF=$(TILE_POWER_DIR)/final.def OUT_PNG=$@; \
	$(call eco_run,$(TILE_POWER_LOGS)/final_picture.log,$(call run_picture,flow/common/picture.tcl))

# POWER BREAKDOWN
# The sign-off runs' power by class, unit, threshold, drive and clock gate, with leakage at FF and the
# endpoints' slack from a session of each layout (flow/common/power_facts.tcl). POWER_RUN_TILE and
# POWER_RUN_TOP name the sign-off runs, POWER_LAYOUT the layouts they judged: 1.3 or 1.4.
POWER_FACTS_DIR := build/power_facts
POWER_LAYOUT ?= 1.4
POWER_RUN_TILE ?= build/signoff/$(TILE)
POWER_RUN_TOP ?= build/signoff/$(TOP)
power_tile_dir = $(if $(filter 1.3,$(1)),$(TILE_ECO_DIR),$(TILE_POWER_DIR))
power_top_dir = $(if $(filter 1.3,$(1)),$(METAL_DIR),$(TOP_POWER_DIR))

$(POWER_FACTS_DIR)/tile_%.tsv: flow/common/power_facts.tcl flow/common/power_session.tcl $(RECOVERY_LIBS_SS) $(RECOVERY_LIBS_FF)
	@mkdir -p $(@D)
	@export $(TILE_ENV) $(TILE_CORNERS_ENV) LIBS_SS="$(RECOVERY_LIBS_SS)" LIBS_FF="$(RECOVERY_LIBS_FF)" IN_DB=$(call power_tile_dir,$*)/final.odb SPEF=$(call power_tile_dir,$*)/views.spef \
	  SDC=$(TILE_SDC_LAYOUT) OUT_FACTS=$@.tmp; \
	$(call eco_run,$(POWER_FACTS_DIR)/tile_$*.log,$(call run_layout,$(THREADS),flow/common/power_session.tcl))
	@mv $@.tmp $@

$(POWER_FACTS_DIR)/top_%.tsv: $(TOP_POWER_DIR)/start.spef flow/common/power_facts.tcl flow/common/power_session.tcl $(RECOVERY_LIBS_SS) $(RECOVERY_LIBS_FF)
	@mkdir -p $(@D)
	@export $(TOP_ENV) CORNERS="SS FF" LIBS_SS="$(RECOVERY_LIBS_SS) $(ECO_MACRO_LIBS) $(call power_tile_dir,$*)/$(TILE)_ss.lib" \
	  LIBS_FF="$(RECOVERY_LIBS_FF) $(ECO_MACRO_LIBS) $(call power_tile_dir,$*)/$(TILE)_ff.lib" RCX_RULES=$(RCX_RULES) \
	  IN_DB=$(call power_top_dir,$*)/final.odb SPEF=$(TOP_POWER_DIR)/start.spef SDC=$(TOP_SDC_LAYOUT) OUT_FACTS=$@.tmp; \
	$(call eco_run,$(POWER_FACTS_DIR)/top_$*.log,$(call run_layout,$(TOP_THREADS),flow/common/power_session.tcl))
	@mv $@.tmp $@

.PHONY: power-breakdown
power-breakdown: $(POWER_FACTS_DIR)/tile_$(POWER_LAYOUT).tsv $(POWER_FACTS_DIR)/top_$(POWER_LAYOUT).tsv
	@mkdir -p build/power_breakdown
	$(PYTHON) scripts/power_breakdown.py --level tile --run $(POWER_RUN_TILE) --netlist $(call power_tile_dir,$(POWER_LAYOUT))/final.v \
	  --facts $(POWER_FACTS_DIR)/tile_$(POWER_LAYOUT).tsv > build/power_breakdown/tile_$(POWER_LAYOUT).rst
	$(PYTHON) scripts/power_breakdown.py --level top --run $(POWER_RUN_TOP) --tile-run $(POWER_RUN_TILE) --netlist $(call power_top_dir,$(POWER_LAYOUT))/final.v \
	  --facts $(POWER_FACTS_DIR)/top_$(POWER_LAYOUT).tsv > build/power_breakdown/top_$(POWER_LAYOUT).rst

# POWER BOUND
# What threshold swaps or downsizing of every changeable cell, timing ignored, would give on the routed
# 1.3 tile under the workload's activity of the sign-off run POWER_RUN_TILE.
.PHONY: power-bound
power-bound: $(TILE_ECO_DIR)/views.spef
	@mkdir -p build/power_bound
	@for bound in rvt size; do \
	  export $(TILE_ENV) LIBS_SS="$(RECOVERY_LIBS_SS)" LIBS_TT="$(LIBS_TT)" IN_DB=$(TILE_ECO_DIR)/final.odb \
	    SPEF=$(TILE_ECO_DIR)/views.spef SDC=$(TILE_SDC_FUNC) ACTIVITY=$(POWER_RUN_TILE)/activity/activity.tcl BOUND=$$bound; \
	  $(call run_layout,$(THREADS),flow/common/power_bound.tcl) > build/power_bound/$$bound.log 2>&1 \
	    || { echo "power bound $$bound failed, see build/power_bound/$$bound.log"; exit 1; }; \
	  grep "^power_bound:" build/power_bound/$$bound.log; \
	done
