# YUSHAN TILE
TILE := yushan_tile
TILE_DIR := build/$(TILE)
TILE_LOGS := $(TILE_DIR)/logs
TILE_REPORTS := $(TILE_DIR)/reports
TILE_JSON := designs/$(TILE).json
TILE_UTILIZATION ?= 0.70

# Synthesis counts an SLVT cell this much larger than its LVT twin, to keep SLVT under 28% of the cells.
TILE_LEAK_PRICE ?= 0.1

# The design file lists the RTL once it exists.
ifneq ($(wildcard $(TILE_JSON)),)
TILE_RTL ?= $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TILE_JSON))
else
TILE_RTL ?= rtl/yushan_pkg.sv rtl/yushan_coef_pkg.sv $(filter-out rtl/yushan_pkg.sv rtl/yushan_coef_pkg.sv,$(wildcard rtl/*.sv))
endif

TILE_SDC_FUNC := constraints/$(TILE)_func.sdc
TILE_SDC_SHARED := constraints/$(TILE)_clocks.sdc
TILE_SDC_DIRS := /opt/signoff

# Settings that every layout session of the tile reads.
TILE_ENV := DESIGN=$(TILE) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" LIBS="$(LIBS_SS)" \
  RC_SCRIPT=$(RC_SCRIPT) SITE=$(SITE) DONT_USE="$(DONT_USE)" REPORTS=$(TILE_REPORTS)

# log_run LOG, COMMAND: runs a step into its log and appends the wall time.
log_run = mkdir -p $(TILE_LOGS) $(TILE_REPORTS); start=$$(date +%s); \
  if ! $(2) > $(1) 2>&1; then echo "failed, see $(1)"; exit 1; fi; \
  echo "runtime_s $$(( $$(date +%s) - start ))" | tee -a $(1)

.PHONY: tile tile-synth tile-floorplan tile-pdn tile-place tile-views tile-early tile-clean
tile: tile-views tile-place
tile-synth: $(TILE_DIR)/synth.v
tile-floorplan: $(TILE_DIR)/floorplan.odb
tile-pdn: $(TILE_DIR)/pdn.odb
tile-place: $(TILE_DIR)/place.odb $(TILE_DIR)/place.png
tile-views: $(TILE_DIR)/$(TILE).lef $(TILE_DIR)/$(TILE)_ss.lib

# SYNTHESIS
$(TILE_DIR)/synth.inputs: FORCE
	$(call stamp,$(TILE_RTL) $(TILE_SDC_FUNC) $(TILE_SDC_SHARED) $(SYNTH_SCRIPT),$(LIBS_SS) $(DONT_USE) threads=$(THREADS) leak_price=$(TILE_LEAK_PRICE))

$(TILE_DIR)/synth.v: $(TILE_DIR)/synth.inputs
	@echo "synthesis of $(TILE)"
	@export SYNTH_TOP=$(TILE) SYNTH_FILES="$(TILE_RTL)" SYNTH_SDC=$(TILE_SDC_FUNC) SYNTH_SDC_DIRS="$(TILE_SDC_DIRS)" \
	  SYNTH_LIBS="$(LIBS_SS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS)" SYNTH_RC=$(RC_SCRIPT) SYNTH_DONT_USE="$(DONT_USE)" \
	  SYNTH_TIE_LOW="$(TIE_LOW)" SYNTH_TIE_HIGH="$(TIE_HIGH)" SYNTH_THREADS=$(THREADS) SYNTH_LEAK_PRICE=$(TILE_LEAK_PRICE) SYNTH_NETLIST=$@.tmp \
	  SYNTH_REPORTS=$(TILE_REPORTS) SYNTH_STAGES=$(TILE_DIR)/synth_stages; \
	$(call log_run,$(TILE_LOGS)/synth.log,$(run_synth))
	@$(PYTHON) flow/common/cell_report.py $@.tmp $(LIBS_SS) > $(TILE_REPORTS)/synth_area.rpt
	@mv $@.tmp $@
	@cat $(TILE_REPORTS)/synth_area.rpt

# FLOORPLAN, PINS AND SCAN SWAP
$(TILE_DIR)/floorplan.inputs: $(TILE_DIR)/synth.v FORCE
	$(call stamp,$(TILE_DIR)/synth.v flow/tile/floorplan.tcl flow/common/scan_swap.tcl flow/common/open.tcl,utilization=$(TILE_UTILIZATION))

$(TILE_DIR)/floorplan.odb: $(TILE_DIR)/floorplan.inputs
	@echo "floorplan of $(TILE)"
	@export $(TILE_ENV) IN_NETLIST=$(TILE_DIR)/synth.v UTILIZATION=$(TILE_UTILIZATION) TAP_CELL=$(TAP_CELL) \
	  TRACKS_SCRIPT=$(PLATFORM_DIR)/openRoad/make_tracks.tcl OUT_DB=$@.tmp OUT_DEF=$(TILE_DIR)/floorplan.def; \
	$(call log_run,$(TILE_LOGS)/floorplan.log,$(call run_layout,$(THREADS),flow/tile/floorplan.tcl))
	@grep -h "^floorplan:\|^scan_swap:" $(TILE_LOGS)/floorplan.log
	@mv $@.tmp $@

# POWER GRID
$(TILE_DIR)/pdn.inputs: $(TILE_DIR)/floorplan.odb FORCE
	$(call stamp,$(TILE_DIR)/floorplan.odb flow/tile/pdn.tcl flow/common/open.tcl,)

$(TILE_DIR)/pdn.odb: $(TILE_DIR)/pdn.inputs
	@echo "power grid of $(TILE)"
	@export $(TILE_ENV) IN_DB=$(TILE_DIR)/floorplan.odb OUT_DB=$@.tmp OUT_DEF=$(TILE_DIR)/pdn.def; \
	$(call log_run,$(TILE_LOGS)/pdn.log,$(call run_layout,$(THREADS),flow/tile/pdn.tcl))
	@mv $@.tmp $@

# PLACEMENT
$(TILE_DIR)/place.inputs: $(TILE_DIR)/pdn.odb FORCE
	$(call stamp,$(TILE_DIR)/pdn.odb flow/tile/place.tcl flow/common/open.tcl $(TILE_SDC_FUNC) $(TILE_SDC_SHARED),)

$(TILE_DIR)/place.odb: $(TILE_DIR)/place.inputs
	@echo "placement of $(TILE)"
	@export $(TILE_ENV) IN_DB=$(TILE_DIR)/pdn.odb SDC=$(TILE_SDC_FUNC) OUT_DB=$@.tmp OUT_DEF=$(TILE_DIR)/place.def; \
	$(call log_run,$(TILE_LOGS)/place.log,$(call run_layout,$(THREADS),flow/tile/place.tcl))
	@grep -h "^place:" $(TILE_LOGS)/place.log
	@mv $@.tmp $@

$(TILE_DIR)/place.png: $(TILE_DIR)/place.odb flow/common/picture.tcl
	@export TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" IN_DEF=$(TILE_DIR)/place.def OUT_PNG=$@; \
	$(call log_run,$(TILE_LOGS)/place_picture.log,$(call run_picture,flow/common/picture.tcl))

# VIEWS FOR THE TOP
# The timing model comes from constraints without the port drivers, since the model would count the
# driver of the clock port into every arc.
$(TILE_DIR)/views.sdc: $(TILE_SDC_FUNC) $(TILE_SDC_SHARED)
	@mkdir -p $(@D)
	@sed '/^set_driving_cell/d; s|source $(TILE_SDC_SHARED)|source $(TILE_DIR)/views_clocks.sdc|' $(TILE_SDC_FUNC) > $@
	@sed '/^set_driving_cell/d' $(TILE_SDC_SHARED) > $(TILE_DIR)/views_clocks.sdc

$(TILE_DIR)/views.inputs: $(TILE_DIR)/place.odb $(TILE_DIR)/views.sdc FORCE
	$(call stamp,$(TILE_DIR)/place.odb $(TILE_DIR)/views.sdc $(TILE_DIR)/views_clocks.sdc flow/tile/views.tcl flow/common/open.tcl,)

$(TILE_DIR)/$(TILE)_ss.lib: $(TILE_DIR)/views.inputs
	@echo "views of $(TILE) at SS"
	@export $(TILE_ENV) IN_DB=$(TILE_DIR)/place.odb SDC=$(TILE_DIR)/views.sdc CORNER=ss OUT_LIB=$@.tmp; \
	$(call log_run,$(TILE_LOGS)/views_ss.log,$(call run_layout,$(THREADS),flow/tile/views.tcl))
	@mv $@.tmp $@

$(TILE_DIR)/$(TILE).lef: $(TILE_DIR)/views.inputs
	@echo "abstract of $(TILE)"
	@export $(TILE_ENV) IN_DB=$(TILE_DIR)/place.odb OUT_LEF=$@.tmp; \
	$(call log_run,$(TILE_LOGS)/views_lef.log,$(call run_layout,$(THREADS),flow/tile/abstract.tcl))
	@mv $@.tmp $@

# EARLY SIGN-OFF
# Constraints and taps of the placed tile, before the clock tree and routing.
tile-early: $(TILE_DIR)/place.odb
	$(SIGNOFF) run signoff/$(TILE).toml --early $(TILE_DIR)/place.def --out build/signoff_early_tile

tile-clean:
	rm -rf $(TILE_DIR)
