# YUSHAN TILE
TILE := yushan_tile
TILE_DIR := build/$(TILE)$(GRADE_TAG)
TILE_LOGS := $(TILE_DIR)/logs
TILE_REPORTS := $(TILE_DIR)/reports
TILE_JSON := designs/$(TILE).json
TILE_UTILIZATION ?= 0.70

# A later grade keeps the die of the 1.5 GHz tile (um), which release 1.1 sized from its scan netlist.
TILE_DIE ?= $(if $(GRADE),50.112 99.36)

# Synthesis counts an SLVT cell this much larger than its LVT twin, to keep SLVT under 28% of the cells.
TILE_LEAK_PRICE ?= 0.1

# The design file lists the RTL once it exists.
ifneq ($(wildcard $(TILE_JSON)),)
TILE_RTL ?= $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TILE_JSON))
else
TILE_RTL ?= rtl/yushan_pkg.sv rtl/yushan_coef_pkg.sv $(filter-out rtl/yushan_pkg.sv rtl/yushan_coef_pkg.sv,$(wildcard rtl/*.sv))
endif

# The 1.5 GHz tile's layout is release 1.1's, rebuilt from release 1.1's RTL. A later grade is laid out
# from the RTL as it stands.
ifeq ($(GRADE),)
TILE_BASE_RTL = $(call release_rtl,$(SRC_1_1),$(ADDED_SINCE_1_1),$(TILE_RTL))
else
TILE_BASE_RTL = $(TILE_RTL)
endif

TILE_SDC_FUNC := constraints/$(TILE)$(GRADE_TAG)_func.sdc
TILE_SDC_SHARED := constraints/$(TILE)_clocks.sdc
TILE_SDC_PORTS := constraints/$(TILE)_ports.sdc
TILE_SDC_LAYOUT := constraints/$(TILE)$(GRADE_TAG)_layout.sdc
TILE_SDCS := $(TILE_SDC_FUNC) $(TILE_SDC_SHARED) $(TILE_SDC_PORTS) $(TILE_SDC_LAYOUT)
TILE_SDC_DIRS := /opt/signoff

# Settings that every layout session of the tile reads.
TILE_ENV := DESIGN=$(TILE) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" LIBS="$(LIBS_SS)" \
  RC_SCRIPT=$(RC_SCRIPT) SITE=$(SITE) DONT_USE="$(DONT_USE)" REPORTS=$(TILE_REPORTS) LOCKUP_CELL=$(LOCKUP_CELL)

# Stages from the clock tree on repair and report at both corners.
TILE_CORNERS_ENV := CORNERS="SS FF" LIBS_SS="$(LIBS_SS)" LIBS_FF="$(LIBS_FF)" RCX_RULES=$(RCX_RULES)

# log_run LOG, COMMAND: runs a step into its log and appends the wall time.
log_run = mkdir -p $(TILE_LOGS) $(TILE_REPORTS); start=$$(date +%s); \
  if ! $(2) > $(1) 2>&1; then echo "failed, see $(1)"; exit 1; fi; \
  echo "runtime_s $$(( $$(date +%s) - start ))" | tee -a $(1)

.PHONY: tile tile-synth tile-floorplan tile-pdn tile-place tile-cts tile-groute tile-route tile-gds tile-views \
  tile-views-early tile-early tile-signoff tile-timing tile-clean
tile: tile-gds tile-views
tile-synth: $(TILE_DIR)/synth.v
tile-floorplan: $(TILE_DIR)/floorplan.odb
tile-pdn: $(TILE_DIR)/pdn.odb
tile-place: $(TILE_DIR)/place.odb $(TILE_DIR)/place.png
tile-cts: $(TILE_DIR)/cts.odb
tile-groute: $(TILE_DIR)/groute.odb
tile-route: $(TILE_DIR)/final.odb $(TILE_DIR)/final.png
tile-gds: $(TILE_DIR)/final.gds
tile-views: $(TILE_DIR)/$(TILE).lef $(TILE_DIR)/$(TILE)_ss.lib $(TILE_DIR)/$(TILE)_tt.lib $(TILE_DIR)/$(TILE)_ff.lib

# SYNTHESIS
$(TILE_DIR)/synth.inputs: $(SRC_1_1)/applied FORCE
	$(call stamp,$(TILE_BASE_RTL) $(TILE_SDC_FUNC) $(TILE_SDC_SHARED) $(TILE_SDC_PORTS) $(SYNTH_SCRIPT),$(LIBS_SS) $(DONT_USE) threads=$(THREADS) leak_price=$(TILE_LEAK_PRICE))

$(TILE_DIR)/synth.v: $(TILE_DIR)/synth.inputs
	@echo "synthesis of $(TILE)"
	@export SYNTH_TOP=$(TILE) SYNTH_FILES="$(TILE_BASE_RTL)" SYNTH_SDC=$(TILE_SDC_FUNC) SYNTH_SDC_DIRS="$(TILE_SDC_DIRS)" \
	  SYNTH_LIBS="$(LIBS_SS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS)" SYNTH_RC=$(RC_SCRIPT) SYNTH_DONT_USE="$(DONT_USE)" \
	  SYNTH_TIE_LOW="$(TIE_LOW)" SYNTH_TIE_HIGH="$(TIE_HIGH)" SYNTH_THREADS=$(THREADS) SYNTH_LEAK_PRICE=$(TILE_LEAK_PRICE) SYNTH_NETLIST=$@.tmp \
	  SYNTH_REPORTS=$(TILE_REPORTS) SYNTH_STAGES=$(TILE_DIR)/synth_stages; \
	$(call log_run,$(TILE_LOGS)/synth.log,$(run_synth))
	@$(PYTHON) flow/common/cell_report.py $@.tmp $(LIBS_SS) > $(TILE_REPORTS)/synth_area.rpt
	@mv $@.tmp $@
	@cat $(TILE_REPORTS)/synth_area.rpt

# FLOORPLAN, PINS AND SCAN SWAP
$(TILE_DIR)/floorplan.inputs: $(TILE_DIR)/synth.v FORCE
	$(call stamp,$(TILE_DIR)/synth.v flow/tile/floorplan.tcl flow/common/scan_swap.tcl flow/common/open.tcl,utilization=$(TILE_UTILIZATION)$(if $(TILE_DIE), die=$(TILE_DIE)))

$(TILE_DIR)/floorplan.odb: $(TILE_DIR)/floorplan.inputs
	@echo "floorplan of $(TILE)"
	@export $(TILE_ENV) IN_NETLIST=$(TILE_DIR)/synth.v UTILIZATION=$(TILE_UTILIZATION) DIE_SIZE="$(TILE_DIE)" TAP_CELL=$(TAP_CELL) \
	  TRACKS_SCRIPT=$(PLATFORM_DIR)/openRoad/make_tracks.tcl OUT_DB=$@.tmp OUT_DEF=$(TILE_DIR)/floorplan.def; \
	$(call log_run,$(TILE_LOGS)/floorplan.log,$(call run_layout,$(THREADS),flow/tile/floorplan.tcl))
	@grep -ah "^floorplan:\|^scan_swap:" $(TILE_LOGS)/floorplan.log
	@mv $@.tmp $@

# POWER GRID
# A later grade's tile draws more current through the same rails, so its grid has a strap pair at each
# side of the core as well.
TILE_EDGE_STRAPS ?= $(if $(GRADE),1,0)

$(TILE_DIR)/pdn.inputs: $(TILE_DIR)/floorplan.odb FORCE
	$(call stamp,$(TILE_DIR)/floorplan.odb flow/tile/pdn.tcl flow/common/open.tcl,$(if $(filter 1,$(TILE_EDGE_STRAPS)),edge_straps=1))

$(TILE_DIR)/pdn.odb: $(TILE_DIR)/pdn.inputs
	@echo "power grid of $(TILE)"
	@export $(TILE_ENV) EDGE_STRAPS=$(TILE_EDGE_STRAPS) IN_DB=$(TILE_DIR)/floorplan.odb OUT_DB=$@.tmp OUT_DEF=$(TILE_DIR)/pdn.def; \
	$(call log_run,$(TILE_LOGS)/pdn.log,$(call run_layout,$(THREADS),flow/tile/pdn.tcl))
	@mv $@.tmp $@

# PLACEMENT AND SCAN STITCHING
$(TILE_DIR)/place.inputs: $(TILE_DIR)/pdn.odb FORCE
	$(call stamp,$(TILE_DIR)/pdn.odb flow/tile/place.tcl flow/tile/scan_chains.tcl flow/common/scan_stitch.tcl flow/common/scan_trace.tcl flow/common/open.tcl $(TILE_SDCS),lockup=$(LOCKUP_CELL))

$(TILE_DIR)/place.odb: $(TILE_DIR)/place.inputs
	@echo "placement of $(TILE)"
	@export $(TILE_ENV) IN_DB=$(TILE_DIR)/pdn.odb SDC=$(TILE_SDC_LAYOUT) SCAN_CHAIN_FILE=$(TILE_REPORTS)/place_scan_chains.txt \
	  OUT_DB=$@.tmp OUT_DEF=$(TILE_DIR)/place.def; \
	$(call log_run,$(TILE_LOGS)/place.log,$(call run_layout,$(THREADS),flow/tile/place.tcl))
	@grep -ah "^place:\|^scan_stitch:" $(TILE_LOGS)/place.log
	@mv $@.tmp $@

$(TILE_DIR)/place.png: $(TILE_DIR)/place.odb flow/common/picture.tcl
	@export TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" IN_DEF=$(TILE_DIR)/place.def OUT_PNG=$@; \
	$(call log_run,$(TILE_LOGS)/place_picture.log,$(call run_picture,flow/common/picture.tcl))

# CLOCK TREE AND REPAIR AT BOTH CORNERS
$(TILE_DIR)/cts.inputs: $(TILE_DIR)/place.odb FORCE
	$(call stamp,$(TILE_DIR)/place.odb flow/tile/cts.tcl flow/common/clock_report.tcl flow/common/clock_latency.tcl flow/common/timing_summary.tcl flow/common/open.tcl $(TILE_SDCS),$(CLOCK_BUFFERS))

$(TILE_DIR)/cts.odb: $(TILE_DIR)/cts.inputs
	@echo "clock tree of $(TILE)"
	@export $(TILE_ENV) $(TILE_CORNERS_ENV) IN_DB=$(TILE_DIR)/place.odb SDC=$(TILE_SDC_LAYOUT) CLOCK_BUFFERS="$(CLOCK_BUFFERS)" \
	  OUT_DB=$@.tmp OUT_DEF=$(TILE_DIR)/cts.def; \
	$(call log_run,$(TILE_LOGS)/cts.log,$(call run_layout,$(THREADS),flow/tile/cts.tcl))
	@grep -ah "^cts:\|^clocks:" $(TILE_LOGS)/cts.log
	@mv $@.tmp $@

# GLOBAL ROUTE AND REPAIR
$(TILE_DIR)/groute.inputs: $(TILE_DIR)/cts.odb FORCE
	$(call stamp,$(TILE_DIR)/cts.odb flow/tile/groute.tcl flow/common/timing_summary.tcl flow/common/open.tcl $(TILE_SDCS),)

$(TILE_DIR)/groute.odb: $(TILE_DIR)/groute.inputs
	@echo "global route of $(TILE)"
	@export $(TILE_ENV) $(TILE_CORNERS_ENV) IN_DB=$(TILE_DIR)/cts.odb SDC=$(TILE_SDC_LAYOUT) \
	  OUT_DB=$@.tmp OUT_DEF=$(TILE_DIR)/groute.def; \
	$(call log_run,$(TILE_LOGS)/groute.log,$(call run_layout,$(THREADS),flow/tile/groute.tcl))
	@grep -ah "^groute:" $(TILE_LOGS)/groute.log
	@mv $@.tmp $@

# SPARE CELLS
# A later grade gets release 1.2's spare cells in its own flow, after global route, where no clock tree
# is built any more. The 1.5 GHz tile got them by an ECO on its routed database (flow/eco.mk).
SPARE_SETTINGS ?= SPARE_REACH_UM=30 SPARE_SHARE=0.01
TILE_ROUTE_FROM := $(if $(GRADE),spares,groute)

$(TILE_DIR)/spares.inputs: $(TILE_DIR)/groute.odb FORCE
	$(call stamp,$(TILE_DIR)/groute.odb flow/common/eco_spares.tcl flow/common/spares.tcl flow/common/freeze.tcl flow/common/open.tcl,$(SPARE_SETTINGS))

$(TILE_DIR)/spares.odb: $(TILE_DIR)/spares.inputs
	@echo "spare cells of $(TILE)"
	@export $(TILE_ENV) $(SPARE_SETTINGS) IN_DB=$(TILE_DIR)/groute.odb OUT_DB=$@.tmp OUT_DEF=$(TILE_DIR)/spares.def; \
	$(call log_run,$(TILE_LOGS)/spares.log,$(call run_layout,$(THREADS),flow/common/eco_spares.tcl))
	@grep -ah "^eco_spares:\|^spares:" $(TILE_LOGS)/spares.log
	@mv $@.tmp $@

# DETAILED ROUTE, FILL AND FINAL DATABASE
# The final stage also writes the netlist, the extracted parasitics and the traced scan chains.
$(TILE_DIR)/route.inputs: $(TILE_DIR)/$(TILE_ROUTE_FROM).odb FORCE
	$(call stamp,$(TILE_DIR)/$(TILE_ROUTE_FROM).odb flow/tile/route.tcl flow/tile/scan_chains.tcl flow/common/scan_trace.tcl flow/common/clock_report.tcl flow/common/clock_latency.tcl flow/common/timing_summary.tcl flow/common/open.tcl $(TILE_SDCS),$(FILL_CELLS))

$(TILE_DIR)/final.odb: $(TILE_DIR)/route.inputs
	@echo "detailed route of $(TILE)"
	@export $(TILE_ENV) $(TILE_CORNERS_ENV) IN_DB=$(TILE_DIR)/$(TILE_ROUTE_FROM).odb SDC=$(TILE_SDC_LAYOUT) FILL_CELLS="$(FILL_CELLS)" TAP_CELL=$(TAP_CELL) \
	  SCAN_CHAIN_FILE=$(TILE_DIR)/scan_chains.txt OUT_DB=$@.tmp OUT_DEF=$(TILE_DIR)/final.def \
	  OUT_NETLIST=$(TILE_DIR)/final.v OUT_SPEF=$(TILE_DIR)/final.spef; \
	$(call log_run,$(TILE_LOGS)/route.log,$(call run_layout,$(THREADS),flow/tile/route.tcl))
	@grep -ah "^route:\|^clocks:\|^scan_trace:" $(TILE_LOGS)/route.log
	@mv $@.tmp $@

$(TILE_DIR)/final.png: $(TILE_DIR)/final.odb flow/common/picture.tcl
	@export TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" IN_DEF=$(TILE_DIR)/final.def OUT_PNG=$@; \
	$(call log_run,$(TILE_LOGS)/final_picture.log,$(call run_picture,flow/common/picture.tcl))


# VIEWS FOR THE TOP
# The views come from the final layout, or from an earlier stage for the top's early work
# (make tile-views-early takes the placed tile). The timing model comes from constraints without the port
# drivers, since the model would count the driver of the clock port into every arc, and with the scan
# enable free, so that it keeps the scan arcs for the shift mode.
TILE_VIEW_SOURCE ?= final
TILE_VIEW_DB := $(TILE_DIR)/$(TILE_VIEW_SOURCE).odb
TILE_VIEW_SPEF := $(if $(filter final,$(TILE_VIEW_SOURCE)),$(TILE_DIR)/views.spef)
TILE_VIEW_LIBS_ss := $(LIBS_SS)
TILE_VIEW_LIBS_tt := $(LIBS_TT)
TILE_VIEW_LIBS_ff := $(LIBS_FF)

# tile_outputs FOLDER: the GDS and the views of the tile whose final layout is in FOLDER.
define tile_outputs
# GDS
$(1)/final.gds: $(1)/final.odb flow/common/stream.py
	@echo "GDS of $(TILE) in $(1)"
	@$$(call log_run,$(1)/logs/gds.log,$(PYTHON) flow/common/stream.py --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) --gds $(CELL_GDS) --def $(1)/final.def --top $(TILE) --out $$@.tmp)
	@mv $$@.tmp $$@

# The views and the hand-off read parasitics extracted as sign-off extracts them: OpenROAD from the routed
# DEF, with the platform's via resistances. The router's own extraction gives the tile 12.6% more wire
# capacitance, and views written from it lay up to 11 ps off flat timing at SS.
$(1)/views.spef: $(1)/final.odb flow/common/extract.tcl
	@echo "parasitics of $(TILE) for the views"
	@export TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" RC_SCRIPT=$(RC_SCRIPT) RCX_RULES=$(RCX_RULES) \
	  IN_DEF=$(1)/final.def OUT_SPEF=$$@.tmp; \
	$$(call log_run,$(1)/logs/views_spef.log,$(OPENROAD) -threads $(THREADS) flow/common/extract.tcl)
	@mv $$@.tmp $$@

$(1)/views.sdc: $(TILE_SDCS)
	@mkdir -p $$(@D)
	@sed '/^set_driving_cell/d; s|source $(TILE_SDC_SHARED)|source $(1)/views_clocks.sdc|' $(TILE_SDC_LAYOUT) > $$@
	@sed '/^set_driving_cell/d' $(TILE_SDC_SHARED) > $(1)/views_clocks.sdc

$(1)/views.inputs: $(1)/$(TILE_VIEW_SOURCE).odb $$(if $$(filter final,$(TILE_VIEW_SOURCE)),$(1)/views.spef) $(1)/views.sdc FORCE
	$$(call stamp,$(1)/$(TILE_VIEW_SOURCE).odb $$(if $$(filter final,$(TILE_VIEW_SOURCE)),$(1)/views.spef) $(1)/views.sdc $(1)/views_clocks.sdc $(TILE_SDC_PORTS) flow/tile/views.tcl flow/tile/abstract.tcl flow/common/open.tcl,source=$(TILE_VIEW_SOURCE))

$(1)/$(TILE)_%.lib: $(1)/views.inputs
	@echo "timing model of $(TILE) at $$* from $(TILE_VIEW_SOURCE)"
	@export $(TILE_ENV) LIBS="$$(TILE_VIEW_LIBS_$$*)" IN_DB=$(1)/$(TILE_VIEW_SOURCE).odb SPEF=$$(if $$(filter final,$(TILE_VIEW_SOURCE)),$(1)/views.spef) SOURCE=$(TILE_VIEW_SOURCE) \
	  VIEW_SDC=$(1)/views.sdc CORNER=$$* OUT_LIB=$$@.tmp; \
	$$(call log_run,$(1)/logs/views_$$*.log,$(call run_layout,$(THREADS),flow/tile/views.tcl))
	@mv $$@.tmp $$@

$(1)/$(TILE).lef: $(1)/views.inputs
	@echo "abstract of $(TILE) from $(TILE_VIEW_SOURCE)"
	@export $(TILE_ENV) IN_DB=$(1)/$(TILE_VIEW_SOURCE).odb OUT_LEF=$$@.tmp; \
	$$(call log_run,$(1)/logs/views_lef.log,$(call run_layout,$(THREADS),flow/tile/abstract.tcl))
	@mv $$@.tmp $$@

endef

$(eval $(call tile_outputs,$(TILE_DIR)))

tile-views-early:
	$(MAKE) tile-views TILE_VIEW_SOURCE=place

# EARLY SIGN-OFF
# Constraints and taps of the placed tile, before the clock tree and routing.
tile-early: $(TILE_DIR)/place.odb
	$(SIGNOFF) run signoff/$(TILE)$(GRADE_TAG).toml --early $(TILE_DIR)/place.def --out build/signoff_early_tile$(GRADE_TAG)

# SIGN-OFF
# One whole sign-off runs on this machine at a time, so the run waits for the shared lock. Between layouts,
# tile-timing runs the timing groups alone.
TILE_SIGNOFF_LOCK := /tmp/yushan_signoff.lock

tile-signoff: tile-gds tile-route
	flock $(TILE_SIGNOFF_LOCK) $(SIGNOFF) run signoff/$(TILE)$(GRADE_TAG).toml -j $(THREADS) --out build/signoff/$(TILE)$(GRADE_TAG)

tile-timing: tile-route
	$(SIGNOFF) run signoff/$(TILE)$(GRADE_TAG).toml -j $(THREADS) --only slack,electrical,clocks --out build/signoff/tile_timing$(GRADE_TAG)

tile-clean:
	rm -rf $(TILE_DIR)
