# YUSHAN DDS TOP
TOP := yushan_dds
TOP_DIR := build/$(TOP)$(GRADE_TAG)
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

# The 1.5 GHz grade's base layout is release 1.1's, rebuilt from release 1.1's RTL. A later grade's base
# layout is its release 1.5.1, rebuilt from release 1.5.1's RTL.
ifeq ($(GRADE),)
TOP_BASE_RTL = $(call release_rtl,$(SRC_1_1),$(ADDED_SINCE_1_1),$(TOP_RTL))
else
TOP_BASE_RTL = $(call release_rtl,$(SRC_1_5_1),$(ADDED_SINCE_1_5_1),$(TOP_RTL))
endif

TOP_SDC_FUNC := constraints/$(TOP)$(GRADE_TAG)_func.sdc
TOP_SDC_SHIFT := constraints/$(TOP)$(GRADE_TAG)_shift.sdc
TOP_SDC_LAYOUT := constraints/$(TOP)$(GRADE_TAG)_layout.sdc
TOP_SDC_SHARED := constraints/$(TOP)_clocks.sdc constraints/$(TOP)$(GRADE_TAG)_ports.sdc constraints/$(TOP)$(GRADE_TAG)_resets.sdc

# A later grade keeps the 1.5 GHz grade's column (um), which release 1.1 sized from its netlist.
TOP_COLUMN_WIDTH ?= $(if $(GRADE),39.312)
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
  SITE=$(SITE) DONT_USE="$(TOP_DONT_USE)" REPORTS=$(TOP_REPORTS) ROUTER_SETTINGS=$(ROUTER_SETTINGS)

# top_run LOG, COMMAND: runs a step into its log and appends the wall time.
top_run = mkdir -p $(TOP_LOGS) $(TOP_REPORTS); start=$$(date +%s); \
  if ! $(2) > $(1) 2>&1; then echo "failed, see $(1)"; exit 1; fi; \
  echo "runtime_s $$(( $$(date +%s) - start ))" | tee -a $(1)

.PHONY: top top-synth top-floorplan top-pdn top-place top-timing top-picture top-scan top-cts top-grt top-route \
  top-eco top-final top-gds top-clean
top: top-gds top-final top-place top-timing top-picture
top-synth: $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/floorplan.odb
top-pdn: $(TOP_DIR)/pdn.odb
top-place: $(TOP_DIR)/place.odb
top-timing: $(TOP_REPORTS)/place_setup.rpt
top-picture: $(TOP_DIR)/place.png
top-scan: $(TOP_DIR)/scan.odb
top-cts: $(TOP_DIR)/cts.odb
top-grt: $(TOP_DIR)/grt.odb
top-route: $(TOP_DIR)/route.odb
top-eco: $(TOP_DIR)/eco.odb
top-final: $(TOP_DIR)/final.odb $(TOP_DIR)/final.png
top-gds: $(TOP_DIR)/final.gds

# SYNTHESIS
# The tile and the SRAMs are macros, known by their Liberty.
$(TOP_DIR)/synth.inputs: $(SRC_1_1)/applied $(TOP_MACRO_LIBS) $(TOP_MACRO_LEFS) FORCE
	$(call stamp,$(TOP_BASE_RTL) $(TOP_SDC_LAYOUT) $(TOP_SDC_SHARED) $(SYNTH_SCRIPT) $(TOP_MACRO_LIBS),$(LIBS_SS) $(TOP_DONT_USE) threads=$(TOP_THREADS) leak_price=$(TOP_LEAK_PRICE))

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.inputs
	@echo "synthesis of $(TOP)"
	@export SYNTH_TOP=$(TOP) SYNTH_FILES="$(TOP_BASE_RTL)" SYNTH_SDC=$(TOP_SDC_LAYOUT) SYNTH_SDC_DIRS="$(TOP_SDC_DIRS)" \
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
	$(call stamp,$(TOP_DIR)/synth.v $(TOP_MACRO_LEFS) $(TOP_SDC_LAYOUT) $(TOP_SDC_SHARED) flow/top/floorplan.tcl flow/top/grid.tcl flow/common/scan_swap.tcl flow/common/open.tcl,$(TOP_SRAMS) tap=$(TAP_CELL)$(if $(TOP_COLUMN_WIDTH), column=$(TOP_COLUMN_WIDTH)))

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.inputs
	@echo "floorplan of $(TOP)"
	@export $(TOP_ENV) IN_NETLIST=$(TOP_DIR)/synth.v SDC=$(TOP_SDC_LAYOUT) TAP_CELL=$(TAP_CELL) COLUMN_WIDTH="$(TOP_COLUMN_WIDTH)" \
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
# Every stage from placement on times the tiles by their SS model, so the model is an input of each.
$(TOP_DIR)/place.inputs: $(TOP_DIR)/pdn.odb FORCE
	$(call stamp,$(TOP_DIR)/pdn.odb flow/top/place.tcl flow/common/open.tcl $(TOP_SDC_LAYOUT) $(TOP_SDC_SHARED) $(ROUTER_SETTINGS) $(TOP_MACRO_LIBS),)

$(TOP_DIR)/place.odb: $(TOP_DIR)/place.inputs
	@echo "placement of $(TOP)"
	@export $(TOP_ENV) IN_DB=$(TOP_DIR)/pdn.odb SDC=$(TOP_SDC_LAYOUT) OUT_DB=$@.tmp OUT_DEF=$(TOP_DIR)/place.def; \
	$(call top_run,$(TOP_LOGS)/place.log,$(call run_layout,$(TOP_THREADS),flow/top/place.tcl))
	@grep -h "^place:" $(TOP_LOGS)/place.log
	@mv $@.tmp $@

# TIMING AT SS WITH 5% OCV
$(TOP_REPORTS)/place_setup.rpt: $(TOP_DIR)/place.odb flow/top/timing.tcl flow/common/open.tcl $(TOP_SDC_LAYOUT) $(TOP_SDC_SHARED)
	@echo "timing of $(TOP) after placement"
	@export $(TOP_ENV) IN_DB=$(TOP_DIR)/place.odb SDC=$(TOP_SDC_LAYOUT); \
	$(call top_run,$(TOP_LOGS)/timing.log,$(call run_layout,$(TOP_THREADS),flow/top/timing.tcl))
	@grep -h "^timing:" $(TOP_LOGS)/timing.log

$(TOP_DIR)/place.png: $(TOP_DIR)/place.odb flow/top/picture.tcl
	@export TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS) $(TOP_MACRO_LEFS)" IN_DEF=$(TOP_DIR)/place.def OUT_PNG=$@; \
	$(call top_run,$(TOP_LOGS)/place_picture.log,$(call run_picture,flow/top/picture.tcl))

# SCAN STITCHING
# The chains are stitched by location once the flops have their places. The tile's chain list tells
# whether a tile inverts its chains; the final stage writes the list of the top's chains.
TOP_TILE_CHAINS ?= $(TILE_DIR)/scan_chains.txt

$(TOP_DIR)/scan.inputs: $(TOP_DIR)/place.odb FORCE
	$(call stamp,$(TOP_DIR)/place.odb flow/top/scan.tcl flow/top/scan_trace.tcl flow/common/open.tcl $(TOP_SDC_LAYOUT) $(TOP_SDC_SHARED) $(wildcard $(TOP_TILE_CHAINS)) $(TOP_MACRO_LIBS),)

$(TOP_DIR)/scan.odb: $(TOP_DIR)/scan.inputs
	@echo "scan stitching of $(TOP)"
	@export $(TOP_ENV) IN_DB=$(TOP_DIR)/place.odb SDC=$(TOP_SDC_LAYOUT) OUT_DB=$@.tmp OUT_DEF=$(TOP_DIR)/scan.def \
	  TILE_SCAN_CHAINS=$(TOP_TILE_CHAINS) OUT_CHAINS=$(TOP_REPORTS)/scan_chains.txt; \
	$(call top_run,$(TOP_LOGS)/scan.log,$(call run_layout,$(TOP_THREADS),flow/top/scan.tcl))
	@grep -h "^scan:\|^scan_trace:" $(TOP_LOGS)/scan.log
	@mv $@.tmp $@

# CLOCK TREE
# Stages from here on repair hold, so they load the fast corner too. The SRAMs have a typical view only,
# which serves both corners under the constraints' derate.
TOP_TILE_LIB_SS ?= $(TILE_DIR)/$(TILE)_ss.lib
TOP_TILE_LIB_FF ?= $(TILE_DIR)/$(TILE)_ff.lib
TOP_LIBS_FF := $(LIBS_FF) $(foreach sram,$(TOP_SRAMS),$(LIB_DIR)/$(sram).lib) $(TOP_TILE_LIB_FF)
TOP_CORNERS_ENV := CORNERS="SS FF" LIBS_SS="$(LIBS_SS) $(TOP_MACRO_LIBS)" LIBS_FF="$(TOP_LIBS_FF)" \
  TILE_LIB_SS=$(TOP_TILE_LIB_SS) TILE_LIB_FF=$(TOP_TILE_LIB_FF)

TOP_CTS_MAX_SKEW ?= 25
TOP_CTS_CLUSTER_SIZE ?= 24
TOP_CTS_TRUNK_SPAN ?= 60
TOP_CTS_TAP_BUFFER ?= BUFx16f_ASAP7_75t_$(VT_FIRST)
TOP_CTS_DELAY_BUFFER ?= BUFx2_ASAP7_75t_$(VT_FIRST)
TOP_CTS_TAP_TOLERANCE ?= 3
TOP_CTS_TAP_WEAKER ?= $(foreach drive,12f 10 8 6f,BUFx$(drive)_ASAP7_75t_$(VT_FIRST))
TOP_CTS_SETUP_MARGIN ?= 10
TOP_CTS_HOLD_MARGIN ?= 10
TOP_CTS_SETTINGS := CTS_MAX_SKEW=$(TOP_CTS_MAX_SKEW) CTS_CLUSTER_SIZE=$(TOP_CTS_CLUSTER_SIZE) \
  CTS_TRUNK_SPAN=$(TOP_CTS_TRUNK_SPAN) CTS_TAP_BUFFER=$(TOP_CTS_TAP_BUFFER) CTS_DELAY_BUFFER=$(TOP_CTS_DELAY_BUFFER) \
  CTS_SETUP_MARGIN=$(TOP_CTS_SETUP_MARGIN) \
  CTS_HOLD_MARGIN=$(TOP_CTS_HOLD_MARGIN) CTS_TAP_TOLERANCE=$(TOP_CTS_TAP_TOLERANCE) \
  CTS_TAP_WEAKER="$(TOP_CTS_TAP_WEAKER)" CLOCK_BUFFERS="$(CLOCK_BUFFERS)"

$(TOP_DIR)/cts.inputs: $(TOP_DIR)/scan.odb $(TOP_TILE_LIB_FF) FORCE
	$(call stamp,$(TOP_DIR)/scan.odb flow/top/cts.tcl flow/top/clock_figures.tcl flow/common/open.tcl $(TOP_SDC_LAYOUT) $(TOP_SDC_SHARED) $(TOP_TILE_LIB_FF) $(ROUTER_SETTINGS) $(TOP_MACRO_LIBS),$(TOP_CTS_SETTINGS))

$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.inputs
	@echo "clock tree of $(TOP)"
	@export $(TOP_ENV) $(TOP_CORNERS_ENV) $(TOP_CTS_SETTINGS) IN_DB=$(TOP_DIR)/scan.odb SDC=$(TOP_SDC_LAYOUT) \
	  OUT_DB=$@.tmp OUT_DEF=$(TOP_DIR)/cts.def; \
	$(call top_run,$(TOP_LOGS)/cts.log,$(call run_layout,$(TOP_THREADS),flow/top/cts.tcl))
	@grep -h "^cts:\|^clocks:" $(TOP_LOGS)/cts.log
	@mv $@.tmp $@

# GLOBAL ROUTE
# Capacity kept back on each layer range, as pairs of layers and shares.
TOP_GRT_ADJUSTMENTS ?= M2-M6 0.2
TOP_GRT_SETUP_MARGIN ?= 5
TOP_GRT_HOLD_MARGIN ?= 8
TOP_GRT_SETTINGS := GRT_ADJUSTMENTS="$(TOP_GRT_ADJUSTMENTS)" GRT_SETUP_MARGIN=$(TOP_GRT_SETUP_MARGIN) \
  GRT_HOLD_MARGIN=$(TOP_GRT_HOLD_MARGIN)

$(TOP_DIR)/grt.inputs: $(TOP_DIR)/cts.odb FORCE
	$(call stamp,$(TOP_DIR)/cts.odb flow/top/grt.tcl flow/top/clock_figures.tcl flow/common/open.tcl $(TOP_SDC_LAYOUT) $(TOP_SDC_SHARED) $(TOP_TILE_LIB_FF) $(ROUTER_SETTINGS) $(TOP_MACRO_LIBS),$(TOP_GRT_SETTINGS))

$(TOP_DIR)/grt.odb: $(TOP_DIR)/grt.inputs
	@echo "global route of $(TOP)"
	@export $(TOP_ENV) $(TOP_CORNERS_ENV) $(TOP_GRT_SETTINGS) IN_DB=$(TOP_DIR)/cts.odb SDC=$(TOP_SDC_LAYOUT) \
	  OUT_DB=$@.tmp OUT_DEF=$(TOP_DIR)/grt.def OUT_GUIDES=$(TOP_DIR)/grt.guide; \
	$(call top_run,$(TOP_LOGS)/grt.log,$(call run_layout,$(TOP_THREADS),flow/top/grt.tcl))
	@grep -h "^grt:\|^clocks:" $(TOP_LOGS)/grt.log
	@mv $@.tmp $@

# SPARE CELLS
# A later grade gets release 1.2's spare cells in its own flow, after global route, where no clock tree
# is built any more. The 1.5 GHz top got them with the functional ECO of release 1.2 (flow/eco.mk).
TOP_ROUTE_FROM := $(if $(GRADE),spares,grt)

$(TOP_DIR)/spares.inputs: $(TOP_DIR)/grt.odb FORCE
	$(call stamp,$(TOP_DIR)/grt.odb flow/common/eco_spares.tcl flow/common/spares.tcl flow/common/freeze.tcl flow/common/open.tcl,$(SPARE_SETTINGS))

$(TOP_DIR)/spares.odb: $(TOP_DIR)/spares.inputs
	@echo "spare cells of $(TOP)"
	@export $(TOP_ENV) $(SPARE_SETTINGS) IN_DB=$(TOP_DIR)/grt.odb OUT_DB=$@.tmp OUT_DEF=$(TOP_DIR)/spares.def; \
	$(call top_run,$(TOP_LOGS)/spares.log,$(call run_layout,$(TOP_THREADS),flow/common/eco_spares.tcl))
	@grep -h "^eco_spares:\|^spares:" $(TOP_LOGS)/spares.log
	@mv $@.tmp $@

# DETAILED ROUTE
# The reserved M7 tracks, as origin and pitch in um, for the check after routing.
TOP_RESERVED_M7 ?= 0.016 0.192
TOP_ROUTE_SETTINGS := RESERVED_M7="$(TOP_RESERVED_M7)" RCX_RULES=$(RCX_RULES)

$(TOP_DIR)/route.inputs: $(TOP_DIR)/$(TOP_ROUTE_FROM).odb FORCE
	$(call stamp,$(TOP_DIR)/$(TOP_ROUTE_FROM).odb flow/top/route.tcl flow/top/route_checks.tcl flow/common/open.tcl $(TOP_SDC_LAYOUT) $(TOP_SDC_SHARED) $(TOP_TILE_LIB_FF) $(ROUTER_SETTINGS) $(TOP_MACRO_LIBS),$(TOP_ROUTE_SETTINGS))

$(TOP_DIR)/route.odb: $(TOP_DIR)/route.inputs
	@echo "detailed route of $(TOP)"
	@export $(TOP_ENV) $(TOP_CORNERS_ENV) $(TOP_ROUTE_SETTINGS) IN_DB=$(TOP_DIR)/$(TOP_ROUTE_FROM).odb SDC=$(TOP_SDC_LAYOUT) \
	  OUT_DB=$@.tmp OUT_DEF=$(TOP_DIR)/route.def; \
	$(call top_run,$(TOP_LOGS)/route.log,$(call run_layout,$(TOP_THREADS),flow/top/route.tcl))
	@grep -h "^route:" $(TOP_LOGS)/route.log
	@mv $@.tmp $@

# HOLD ECO ON THE ROUTED DATABASE
TOP_ECO_HOLD_MARGIN ?= 10
TOP_ECO_SETUP_MARGIN ?= 20
TOP_ECO_DELAY_CELL ?= BUFx2_ASAP7_75t_R
TOP_ECO_DELAY_UNIT ?= 12
TOP_ECO_ROUNDS ?= 3
TOP_ECO_SETTINGS := ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
  ECO_DELAY_CELL=$(TOP_ECO_DELAY_CELL) ECO_DELAY_UNIT=$(TOP_ECO_DELAY_UNIT) ECO_ROUNDS=$(TOP_ECO_ROUNDS) RCX_RULES=$(RCX_RULES)

$(TOP_DIR)/eco.inputs: $(TOP_DIR)/route.odb FORCE
	$(call stamp,$(TOP_DIR)/route.odb flow/top/eco.tcl flow/common/open.tcl $(TOP_SDC_LAYOUT) $(TOP_SDC_SHARED) $(TOP_TILE_LIB_FF) $(ROUTER_SETTINGS) $(TOP_MACRO_LIBS),$(TOP_ECO_SETTINGS))

$(TOP_DIR)/eco.odb: $(TOP_DIR)/eco.inputs
	@echo "hold ECO of $(TOP)"
	@export $(TOP_ENV) $(TOP_CORNERS_ENV) $(TOP_ECO_SETTINGS) IN_DB=$(TOP_DIR)/route.odb SDC=$(TOP_SDC_LAYOUT) \
	  OUT_DB=$@.tmp OUT_DEF=$(TOP_DIR)/eco.def; \
	$(call top_run,$(TOP_LOGS)/eco.log,$(call run_layout,$(TOP_THREADS),flow/top/eco.tcl))
	@grep -h "^eco:" $(TOP_LOGS)/eco.log
	@mv $@.tmp $@

# FILL AND FINAL VIEWS
# The final stage writes the database, DEF, netlist and the traced scan chains.
$(TOP_DIR)/final.inputs: $(TOP_DIR)/eco.odb FORCE
	$(call stamp,$(TOP_DIR)/eco.odb flow/top/final.tcl flow/top/scan_trace.tcl flow/top/clock_figures.tcl flow/common/open.tcl $(TOP_SDC_LAYOUT) $(TOP_SDC_SHARED) $(TOP_TILE_LIB_FF) $(TOP_TILE_CHAINS) $(TOP_MACRO_LIBS),$(FILL_CELLS) $(RCX_RULES))

$(TOP_DIR)/final.odb: $(TOP_DIR)/final.inputs
	@echo "fill and final views of $(TOP)"
	@export $(TOP_ENV) $(TOP_CORNERS_ENV) IN_DB=$(TOP_DIR)/eco.odb SDC=$(TOP_SDC_LAYOUT) FILL_CELLS="$(FILL_CELLS)" \
	  RCX_RULES=$(RCX_RULES) TILE_SCAN_CHAINS=$(TOP_TILE_CHAINS) OUT_CHAINS=$(TOP_DIR)/scan_chains.txt \
	  OUT_DB=$@.tmp OUT_DEF=$(TOP_DIR)/final.def OUT_NETLIST=$(TOP_DIR)/final.v; \
	$(call top_run,$(TOP_LOGS)/final.log,$(call run_layout,$(TOP_THREADS),flow/top/final.tcl))
	@grep -h "^final:\|^clocks:\|^scan_trace:" $(TOP_LOGS)/final.log
	@mv $@.tmp $@

$(TOP_DIR)/final.png: $(TOP_DIR)/final.odb flow/top/picture.tcl
	@export TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS) $(TOP_MACRO_LEFS)" IN_DEF=$(TOP_DIR)/final.def OUT_PNG=$@; \
	$(call top_run,$(TOP_LOGS)/final_picture.log,$(call run_picture,flow/top/picture.tcl))

# GDS
# The kit's cells and the tile come from their GDS. The SRAMs have no layout and stay empty cells, which
# sign-off takes as black boxes.
TOP_BLACK_BOXES := fake.*

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.odb $(TILE_DIR)/final.gds flow/top/stream.py
	@echo "GDS of $(TOP)"
	@$(call top_run,$(TOP_LOGS)/gds.log,$(PYTHON) flow/top/stream.py --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS) --def $(TOP_DIR)/final.def --cells $(CELL_GDS) \
	  --block $(TILE)=$(TILE_DIR)/final.gds --black-box '$(TOP_BLACK_BOXES)' --top $(TOP) --out $@.tmp)
	@grep -h "^stream:" $(TOP_LOGS)/gds.log
	@mv $@.tmp $@

top-clean:
	rm -rf $(TOP_DIR)
