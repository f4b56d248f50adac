# YUSHAN DDS TOP
TOP := yushan_dds
TOP_DIR := build/$(TOP)
TOP_LOGS := $(TOP_DIR)/logs
TOP_REPORTS := $(TOP_DIR)/reports
TOP_JSON := designs/$(TOP).json
TOP_THREADS ?= 4

# The reset synchronizers need flip-flops with an asynchronous clear, which the tile bars.
TOP_DONT_USE := $(filter-out DFFASRHQN*,$(DONT_USE))

# Synthesis counts an SLVT cell this much larger than its LVT twin, to keep SLVT under 28% of the cells.
TOP_LEAK_PRICE ?= 0.1

# The top's RTL is the design file's list less the tile's own file, since the tile is a macro here known by
# its Liberty. The modules that only the tile uses are read but left out by elaboration from the top.
TOP_RTL ?= $(filter-out rtl/$(TILE).sv,$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_JSON)))

TOP_SDC_FUNC := constraints/$(TOP)_func.sdc
TOP_SDC_SHIFT := constraints/$(TOP)_shift.sdc
TOP_SDC_SHARED := constraints/$(TOP)_clocks.sdc
TOP_SDC_DIRS := /opt/signoff

# MACROS
# The SRAMs in the order of their stack from the south: segment queue, efficiency table, tone mirror.
# Their Liberty is typical only; the tile's comes from the tile flow.
TOP_SRAMS := fakeram_256x128 fakeram_256x64 fakeregfile_128x64
TOP_MACRO_LEFS := $(foreach sram,$(TOP_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) $(TILE_DIR)/$(TILE).lef
TOP_MACRO_LIBS := $(foreach sram,$(TOP_SRAMS),$(LIB_DIR)/$(sram).lib) $(TILE_DIR)/$(TILE)_ss.lib

# Settings that every layout session of the top reads.
TOP_ENV := DESIGN=$(TOP) TILE=$(TILE) SRAMS="$(TOP_SRAMS)" TECH_LEF=$(TECH_LEF) \
  CELL_LEFS="$(CELL_LEFS) $(TOP_MACRO_LEFS)" LIBS="$(LIBS_SS) $(TOP_MACRO_LIBS)" RC_SCRIPT=$(RC_SCRIPT) \
  SITE=$(SITE) DONT_USE="$(TOP_DONT_USE)" REPORTS=$(TOP_REPORTS)

# top_run LOG, COMMAND: runs a step into its log and appends the wall time.
top_run = mkdir -p $(TOP_LOGS) $(TOP_REPORTS); start=$$(date +%s); \
  if ! $(2) > $(1) 2>&1; then echo "failed, see $(1)"; exit 1; fi; \
  echo "runtime_s $$(( $$(date +%s) - start ))" | tee -a $(1)

.PHONY: top top-synth top-floorplan top-pdn top-place top-timing top-picture top-clean
top: top-place top-timing top-picture
top-synth: $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/floorplan.odb
top-pdn: $(TOP_DIR)/pdn.odb
top-place: $(TOP_DIR)/place.odb
top-timing: $(TOP_REPORTS)/place_setup.rpt
top-picture: $(TOP_DIR)/place.png

# SYNTHESIS
# The tile and the SRAMs are macros, known by their Liberty.
$(TOP_DIR)/synth.inputs: $(TOP_MACRO_LIBS) FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SDC_FUNC) $(TOP_SDC_SHARED) $(SYNTH_SCRIPT) $(TOP_MACRO_LIBS),$(LIBS_SS) $(TOP_DONT_USE) threads=$(TOP_THREADS) leak_price=$(TOP_LEAK_PRICE))

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.inputs
	@echo "synthesis of $(TOP)"
	@export SYNTH_TOP=$(TOP) SYNTH_FILES="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC_FUNC) SYNTH_SDC_DIRS="$(TOP_SDC_DIRS)" \
	  SYNTH_LIBS="$(LIBS_SS) $(TOP_MACRO_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS)" \
	  SYNTH_RC=$(RC_SCRIPT) SYNTH_DONT_USE="$(TOP_DONT_USE)" SYNTH_TIE_LOW="$(TIE_LOW)" SYNTH_TIE_HIGH="$(TIE_HIGH)" \
	  SYNTH_THREADS=$(TOP_THREADS) SYNTH_LEAK_PRICE=$(TOP_LEAK_PRICE) SYNTH_NETLIST=$@.tmp \
	  SYNTH_REPORTS=$(TOP_REPORTS) SYNTH_STAGES=$(TOP_DIR)/synth_stages; \
	$(call top_run,$(TOP_LOGS)/synth.log,$(run_synth))
	@$(PYTHON) flow/common/cell_report.py $@.tmp $(LIBS_SS) > $(TOP_REPORTS)/synth_area.rpt
	@mv $@.tmp $@
	@cat $(TOP_REPORTS)/synth_area.rpt

# FLOORPLAN, MACROS, PINS AND SCAN SWAP
$(TOP_DIR)/floorplan.inputs: $(TOP_DIR)/synth.v $(TOP_MACRO_LEFS) FORCE
	$(call stamp,$(TOP_DIR)/synth.v $(TOP_MACRO_LEFS) $(TOP_SDC_FUNC) $(TOP_SDC_SHARED) flow/top/floorplan.tcl flow/top/grid.tcl flow/common/scan_swap.tcl flow/common/open.tcl,$(TOP_SRAMS) tap=$(TAP_CELL))

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.inputs
	@echo "floorplan of $(TOP)"
	@export $(TOP_ENV) IN_NETLIST=$(TOP_DIR)/synth.v SDC=$(TOP_SDC_FUNC) TAP_CELL=$(TAP_CELL) \
	  TRACKS_SCRIPT=$(PLATFORM_DIR)/openRoad/make_tracks.tcl OUT_DB=$@.tmp OUT_DEF=$(TOP_DIR)/floorplan.def; \
	$(call top_run,$(TOP_LOGS)/floorplan.log,$(call run_layout,$(TOP_THREADS),flow/top/floorplan.tcl))
	@grep -h "^floorplan:\|^scan_swap:\|FLW-0001" $(TOP_LOGS)/floorplan.log
	@mv $@.tmp $@

# POWER GRID
$(TOP_DIR)/pdn.inputs: $(TOP_DIR)/floorplan.odb FORCE
	$(call stamp,$(TOP_DIR)/floorplan.odb flow/top/pdn.tcl flow/top/grid.tcl flow/common/open.tcl,)

$(TOP_DIR)/pdn.odb: $(TOP_DIR)/pdn.inputs
	@echo "power grid of $(TOP)"
	@export $(TOP_ENV) IN_DB=$(TOP_DIR)/floorplan.odb OUT_DB=$@.tmp OUT_DEF=$(TOP_DIR)/pdn.def; \
	$(call top_run,$(TOP_LOGS)/pdn.log,$(call run_layout,$(TOP_THREADS),flow/top/pdn.tcl))
	@grep -h "^pdn:" $(TOP_LOGS)/pdn.log
	@mv $@.tmp $@

# PLACEMENT
$(TOP_DIR)/place.inputs: $(TOP_DIR)/pdn.odb FORCE
	$(call stamp,$(TOP_DIR)/pdn.odb flow/top/place.tcl flow/common/open.tcl $(TOP_SDC_FUNC) $(TOP_SDC_SHARED),)

$(TOP_DIR)/place.odb: $(TOP_DIR)/place.inputs
	@echo "placement of $(TOP)"
	@export $(TOP_ENV) IN_DB=$(TOP_DIR)/pdn.odb SDC=$(TOP_SDC_FUNC) OUT_DB=$@.tmp OUT_DEF=$(TOP_DIR)/place.def; \
	$(call top_run,$(TOP_LOGS)/place.log,$(call run_layout,$(TOP_THREADS),flow/top/place.tcl))
	@grep -h "^place:" $(TOP_LOGS)/place.log
	@mv $@.tmp $@

# TIMING AT SS WITH 5% OCV
$(TOP_REPORTS)/place_setup.rpt: $(TOP_DIR)/place.odb flow/top/timing.tcl flow/common/open.tcl $(TOP_SDC_FUNC) $(TOP_SDC_SHARED)
	@echo "timing of $(TOP) after placement"
	@export $(TOP_ENV) IN_DB=$(TOP_DIR)/place.odb SDC=$(TOP_SDC_FUNC); \
	$(call top_run,$(TOP_LOGS)/timing.log,$(call run_layout,$(TOP_THREADS),flow/top/timing.tcl))
	@grep -h "^timing:" $(TOP_LOGS)/timing.log

$(TOP_DIR)/place.png: $(TOP_DIR)/place.odb flow/top/picture.tcl
	@export TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS) $(TOP_MACRO_LEFS)" IN_DEF=$(TOP_DIR)/place.def OUT_PNG=$@; \
	$(call top_run,$(TOP_LOGS)/place_picture.log,$(call run_picture,flow/top/picture.tcl))

top-clean:
	rm -rf $(TOP_DIR)
