# RELEASE 1.2 BY ECO
# Release 1.2 is release 1.1's routed layout with two scripted stages: spare cells in the tile, and the
# functional change of the reset crossings with spare cells at the top. The change's new logic comes
# from a synthesis of release 1.2's RTL (flow/sources.mk).
TILE_ECO_DIR := build/$(TILE)_eco
TOP_ECO_DIR := build/$(TOP)_eco

# Checksums of the routed 1.1 DEFs as release 1.1 built them. Each ECO stage checks its start against them.
ECO_START_SUMS := eco/start.sha256

.PHONY: eco-synth tile-eco top-eco eco
eco-synth: $(TOP_ECO_DIR)/synth.v
eco: tile top tile-eco top-eco

# RESYNTHESIS OF THE TOP
# The same script and settings as the 1.1 top, on release 1.2's RTL. The ECO takes its new logic from
# this netlist.
ECO_TOP_RTL = $(call release_rtl,$(SRC_1_2),$(ADDED_SINCE_1_2),$(TOP_RTL))

$(TOP_ECO_DIR)/synth.inputs: $(SRC_1_2)/applied $(TOP_MACRO_LIBS) $(TOP_MACRO_LEFS) FORCE
	$(call stamp,$(ECO_TOP_RTL) $(TOP_SDC_LAYOUT) $(TOP_SDC_SHARED) $(SYNTH_SCRIPT) $(TOP_MACRO_LIBS),$(LIBS_SS) $(TOP_DONT_USE) threads=$(TOP_THREADS) leak_price=$(TOP_LEAK_PRICE))

$(TOP_ECO_DIR)/synth.v: $(TOP_ECO_DIR)/synth.inputs
	@echo "synthesis of $(TOP) from the patched RTL"
	@mkdir -p $(TOP_ECO_DIR)/logs $(TOP_ECO_DIR)/reports
	@export SYNTH_TOP=$(TOP) SYNTH_FILES="$(ECO_TOP_RTL)" SYNTH_SDC=$(TOP_SDC_LAYOUT) SYNTH_SDC_DIRS="$(TOP_SDC_DIRS)" \
	  SYNTH_LIBS="$(LIBS_SS) $(TOP_MACRO_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS)" \
	  SYNTH_RC=$(RC_SCRIPT) SYNTH_DONT_USE="$(TOP_DONT_USE)" SYNTH_TIE_LOW="$(TIE_LOW)" SYNTH_TIE_HIGH="$(TIE_HIGH)" \
	  SYNTH_THREADS=$(TOP_THREADS) SYNTH_LEAK_PRICE=$(TOP_LEAK_PRICE) SYNTH_NETLIST=$@.tmp \
	  SYNTH_REPORTS=$(TOP_ECO_DIR)/reports SYNTH_STAGES=$(TOP_ECO_DIR)/synth_stages; \
	$(call top_run,$(TOP_ECO_DIR)/logs/synth.log,$(run_synth))
	@$(PYTHON) flow/common/cell_report.py $@.tmp $(LIBS_SS) > $(TOP_ECO_DIR)/reports/synth_area.rpt
	@mv $@.tmp $@

# TOP: THE FUNCTIONAL CHANGE
# The patch compares the routed 1.1 netlist with the new one end by end and lists the edits.
TOP_ECO_LOGS := $(TOP_ECO_DIR)/logs
TOP_ECO_REPORTS := $(TOP_ECO_DIR)/reports
ECO_MACRO_LIBS := $(foreach sram,$(TOP_SRAMS),$(LIB_DIR)/$(sram).lib)
ECO_TILE_LIB_SS ?= $(TILE_ECO_DIR)/$(TILE)_ss.lib
ECO_TILE_LIB_FF ?= $(TILE_ECO_DIR)/$(TILE)_ff.lib
TOP_ECO_ENV = $(TOP_ENV) REPORTS=$(TOP_ECO_REPORTS) LIBS="$(LIBS_SS) $(ECO_MACRO_LIBS) $(ECO_TILE_LIB_SS)" \
  CORNERS="SS FF" LIBS_SS="$(LIBS_SS) $(ECO_MACRO_LIBS) $(ECO_TILE_LIB_SS)" LIBS_FF="$(LIBS_FF) $(ECO_MACRO_LIBS) $(ECO_TILE_LIB_FF)" \
  TILE_LIB_SS=$(ECO_TILE_LIB_SS) TILE_LIB_FF=$(ECO_TILE_LIB_FF) RCX_RULES=$(RCX_RULES)

# eco_run LOG, COMMAND: runs a step of the ECO into its log and appends the wall time.
eco_run = mkdir -p $(dir $(1)); start=$$(date +%s); \
  if ! $(2) > $(1) 2>&1; then echo "failed, see $(1)"; exit 1; fi; \
  echo "runtime_s $$(( $$(date +%s) - start ))" | tee -a $(1)

# The start must be the earlier release's database bit for bit.
define check_start
	@grep ' $(1)$$' $(ECO_START_SUMS) | sha256sum --quiet -c - \
	  || { echo "$(1) is not the routed layout that eco/start.sha256 gives for it"; exit 1; }
endef

$(TOP_ECO_DIR)/edits.tcl: $(TOP_DIR)/final.odb $(TOP_ECO_DIR)/synth.v flow/common/eco_patch.py
	@echo "functional patch of $(TOP)"
	$(call check_start,$(TOP_DIR)/final.def)
	@$(PYTHON) flow/common/eco_patch.py --layout $(TOP_DIR)/final.v --new $(TOP_ECO_DIR)/synth.v \
	  --liberty $(LIBS_SS) $(ECO_MACRO_LIBS) --macro-lef $(TOP_MACRO_LEFS) --skip-ports 'scan_out.*' \
	  --scan-flops $(foreach edge,H L,DFF$(edge)QNx1_ASAP7_75t_$(VT_FIRST)=SDF$(edge)x1_ASAP7_75t_$(VT_FIRST)) \
	  --tcl $@.tmp --summary $(TOP_ECO_REPORTS)/patch.tsv --frozen $(TOP_ECO_DIR)/frozen.toml
	@mv $@.tmp $@

# SYNTHESIZED NETLIST OF 1.2
# Sign-off's equivalence check needs a synthesized netlist whose logic outside the change has the structure
# of the layout's: the full resynthesis rebuilt the table's multipliers in another form, which the check
# could not prove equal in its limits. The same patch on release 1.1's synthesized netlist gives it.
$(TOP_ECO_DIR)/synth_edits.tcl: $(TOP_DIR)/synth.v $(TOP_ECO_DIR)/synth.v flow/common/eco_patch.py
	@echo "functional patch of $(TOP)'s synthesized netlist"
	@$(PYTHON) flow/common/eco_patch.py --layout $(TOP_DIR)/synth.v --new $(TOP_ECO_DIR)/synth.v \
	  --liberty $(LIBS_SS) $(ECO_MACRO_LIBS) --macro-lef $(TOP_MACRO_LEFS) --skip-ports 'scan_out.*' \
	  --tcl $@.tmp --summary $(TOP_ECO_REPORTS)/synth_patch.tsv
	@mv $@.tmp $@

$(TOP_ECO_DIR)/synth_patched.v: $(TOP_ECO_DIR)/synth_edits.tcl $(TOP_DIR)/synth.v flow/top/eco_synth.tcl flow/common/eco_edits.tcl
	@export DESIGN=$(TOP) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS) $(TOP_MACRO_LEFS)" \
	  LIBS="$(LIBS_SS) $(ECO_MACRO_LIBS) $(ECO_TILE_LIB_SS)" RC_SCRIPT=$(RC_SCRIPT) IN_NETLIST=$(TOP_DIR)/synth.v \
	  ECO_EDITS=$(TOP_ECO_DIR)/synth_edits.tcl OUT_NETLIST=$@.tmp; \
	$(call eco_run,$(TOP_ECO_LOGS)/synth_patch.log,$(call run_layout,$(TOP_THREADS),flow/top/eco_synth.tcl))
	@grep -h "^eco_synth:" $(TOP_ECO_LOGS)/synth_patch.log
	@mv $@.tmp $@

# The sign-off's [frozen] exceptions are committed; this fails where the patch now gives others.
.PHONY: eco-frozen
eco-frozen: $(TOP_ECO_DIR)/edits.tcl
	@cmp -s $(TOP_ECO_DIR)/frozen.toml eco/$(TOP).frozen.toml \
	  || { echo "eco/$(TOP).frozen.toml differs from the patch's list in $(TOP_ECO_DIR)/frozen.toml"; exit 1; }
	@echo "eco/$(TOP).frozen.toml matches the patch"

$(TOP_ECO_DIR)/function.inputs: $(TOP_DIR)/final.odb $(TOP_ECO_DIR)/edits.tcl $(ECO_TILE_LIB_SS) $(ECO_TILE_LIB_FF) FORCE
	$(call stamp,$(TOP_DIR)/final.odb $(TOP_ECO_DIR)/edits.tcl flow/top/eco_function.tcl flow/common/eco_edits.tcl flow/common/spares.tcl flow/common/freeze.tcl flow/common/open.tcl $(TOP_SDC_LAYOUT) $(TOP_SDC_SHARED) $(ECO_TILE_LIB_SS) $(ECO_TILE_LIB_FF) $(ROUTER_SETTINGS),$(SPARE_SETTINGS))

$(TOP_ECO_DIR)/function.odb: $(TOP_ECO_DIR)/function.inputs
	@echo "functional ECO of $(TOP) on the routed 1.1 database"
	$(call check_start,$(TOP_DIR)/final.def)
	@export $(TOP_ECO_ENV) $(SPARE_SETTINGS) IN_DB=$(TOP_DIR)/final.odb SDC=$(TOP_SDC_LAYOUT) ECO_EDITS=$(TOP_ECO_DIR)/edits.tcl \
	  OUT_DB=$@.tmp OUT_DEF=$(TOP_ECO_DIR)/function.def; \
	$(call eco_run,$(TOP_ECO_LOGS)/function.log,$(call run_layout,$(TOP_THREADS),flow/top/eco_function.tcl))
	@grep -h "^eco_function:\|^spares:" $(TOP_ECO_LOGS)/function.log
	@mv $@.tmp $@

# Hold and setup repair on the changed nets, as the 1.1 flow's ECO does on its routed database.
$(TOP_ECO_DIR)/hold.inputs: $(TOP_ECO_DIR)/function.odb FORCE
	$(call stamp,$(TOP_ECO_DIR)/function.odb flow/top/eco.tcl flow/common/open.tcl $(TOP_SDC_LAYOUT) $(TOP_SDC_SHARED) $(ECO_TILE_LIB_SS) $(ECO_TILE_LIB_FF) $(ROUTER_SETTINGS),$(TOP_ECO_SETTINGS) lock_placed=1)

$(TOP_ECO_DIR)/hold.odb: $(TOP_ECO_DIR)/hold.inputs
	@echo "hold ECO of $(TOP) after the functional change"
	@export $(TOP_ECO_ENV) $(TOP_ECO_SETTINGS) ECO_LOCK_PLACED=1 IN_DB=$(TOP_ECO_DIR)/function.odb SDC=$(TOP_SDC_LAYOUT) \
	  OUT_DB=$@.tmp OUT_DEF=$(TOP_ECO_DIR)/hold.def; \
	$(call eco_run,$(TOP_ECO_LOGS)/hold.log,$(call run_layout,$(TOP_THREADS),flow/top/eco.tcl))
	@grep -h "^eco:" $(TOP_ECO_LOGS)/hold.log
	@mv $@.tmp $@

$(TOP_ECO_DIR)/final.inputs: $(TOP_ECO_DIR)/hold.odb FORCE
	$(call stamp,$(TOP_ECO_DIR)/hold.odb flow/top/final.tcl flow/top/scan_trace.tcl flow/top/clock_figures.tcl flow/common/open.tcl $(TOP_SDC_LAYOUT) $(TOP_SDC_SHARED) $(ECO_TILE_LIB_SS) $(ECO_TILE_LIB_FF) $(TOP_TILE_CHAINS),$(FILL_CELLS) $(RCX_RULES))

$(TOP_ECO_DIR)/final.odb: $(TOP_ECO_DIR)/final.inputs
	@echo "fill and final views of $(TOP) after the ECO"
	@export $(TOP_ECO_ENV) IN_DB=$(TOP_ECO_DIR)/hold.odb SDC=$(TOP_SDC_LAYOUT) FILL_CELLS="$(FILL_CELLS)" \
	  TILE_SCAN_CHAINS=$(TOP_TILE_CHAINS) OUT_CHAINS=$(TOP_ECO_DIR)/scan_chains.txt \
	  OUT_DB=$@.tmp OUT_DEF=$(TOP_ECO_DIR)/final.def OUT_NETLIST=$(TOP_ECO_DIR)/final.v; \
	$(call eco_run,$(TOP_ECO_LOGS)/final.log,$(call run_layout,$(TOP_THREADS),flow/top/final.tcl))
	@grep -h "^final:\|^clocks:\|^scan_trace:" $(TOP_ECO_LOGS)/final.log
	@mv $@.tmp $@

# TILE: SPARE CELLS
# The spares go into the routed 1.1 tile's free sites; the tile's route stage then routes their ties in
# detail, fills the rows and writes the final views, as it did for 1.1.
TILE_ECO_LOGS := $(TILE_ECO_DIR)/logs
TILE_ECO_REPORTS := $(TILE_ECO_DIR)/reports

.PHONY: tile-eco-route
tile-eco: $(TILE_ECO_DIR)/final.gds $(TILE_ECO_DIR)/$(TILE).lef $(TILE_ECO_DIR)/$(TILE)_ss.lib $(TILE_ECO_DIR)/$(TILE)_tt.lib \
  $(TILE_ECO_DIR)/$(TILE)_ff.lib
tile-eco-route: $(TILE_ECO_DIR)/final.odb
top-eco: $(TOP_ECO_DIR)/final.gds $(TOP_ECO_DIR)/synth_patched.v

$(TILE_ECO_DIR)/spares.inputs: $(TILE_DIR)/final.odb FORCE
	$(call stamp,$(TILE_DIR)/final.odb flow/common/eco_spares.tcl flow/common/spares.tcl flow/common/freeze.tcl flow/common/open.tcl,$(SPARE_SETTINGS))

$(TILE_ECO_DIR)/spares.odb: $(TILE_ECO_DIR)/spares.inputs
	@echo "spare cells of $(TILE) on the routed 1.1 database"
	$(call check_start,$(TILE_DIR)/final.def)
	@export $(TILE_ENV) $(SPARE_SETTINGS) REPORTS=$(TILE_ECO_REPORTS) IN_DB=$(TILE_DIR)/final.odb \
	  OUT_DB=$@.tmp OUT_DEF=$(TILE_ECO_DIR)/spares.def; \
	$(call eco_run,$(TILE_ECO_LOGS)/spares.log,$(call run_layout,$(THREADS),flow/common/eco_spares.tcl))
	@grep -h "^eco_spares:\|^spares:" $(TILE_ECO_LOGS)/spares.log
	@mv $@.tmp $@

$(TILE_ECO_DIR)/route.inputs: $(TILE_ECO_DIR)/spares.odb FORCE
	$(call stamp,$(TILE_ECO_DIR)/spares.odb flow/tile/route.tcl flow/tile/scan_chains.tcl flow/common/scan_trace.tcl flow/common/clock_report.tcl flow/common/clock_latency.tcl flow/common/timing_summary.tcl flow/common/open.tcl $(TILE_SDCS),$(FILL_CELLS))

$(TILE_ECO_DIR)/final.odb: $(TILE_ECO_DIR)/route.inputs
	@echo "detailed route of $(TILE) after the spares"
	@export $(TILE_ENV) $(TILE_CORNERS_ENV) REPORTS=$(TILE_ECO_REPORTS) IN_DB=$(TILE_ECO_DIR)/spares.odb SDC=$(TILE_SDC_LAYOUT) \
	  FILL_CELLS="$(FILL_CELLS)" TAP_CELL=$(TAP_CELL) SCAN_CHAIN_FILE=$(TILE_ECO_DIR)/scan_chains.txt OUT_DB=$@.tmp \
	  OUT_DEF=$(TILE_ECO_DIR)/final.def OUT_NETLIST=$(TILE_ECO_DIR)/final.v OUT_SPEF=$(TILE_ECO_DIR)/final.spef; \
	$(call eco_run,$(TILE_ECO_LOGS)/route.log,$(call run_layout,$(THREADS),flow/tile/route.tcl))
	@grep -ah "^route:\|^clocks:\|^scan_trace:" $(TILE_ECO_LOGS)/route.log
	@mv $@.tmp $@

$(eval $(call tile_outputs,$(TILE_ECO_DIR)))

# TOP: GDS
# The tile's cells come from the tile's ECO, the rest as in the 1.1 flow.
$(TOP_ECO_DIR)/final.gds: $(TOP_ECO_DIR)/final.odb $(TILE_ECO_DIR)/final.gds flow/top/stream.py
	@echo "GDS of $(TOP) after the ECO"
	@$(call eco_run,$(TOP_ECO_LOGS)/gds.log,$(PYTHON) flow/top/stream.py --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS) --def $(TOP_ECO_DIR)/final.def --cells $(CELL_GDS) \
	  --block $(TILE)=$(TILE_ECO_DIR)/final.gds --black-box '$(TOP_BLACK_BOXES)' --top $(TOP) --out $@.tmp)
	@grep -h "^stream:" $(TOP_ECO_LOGS)/gds.log
	@mv $@.tmp $@

# PICTURES
$(TOP_ECO_DIR)/final.png: $(TOP_ECO_DIR)/final.odb flow/top/picture.tcl
	@export TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS) $(TOP_MACRO_LEFS)" IN_DEF=$(TOP_ECO_DIR)/final.def OUT_PNG=$@; \
	$(call eco_run,$(TOP_ECO_LOGS)/final_picture.log,$(call run_picture,flow/top/picture.tcl))

$(TILE_ECO_DIR)/final.png: $(TILE_ECO_DIR)/final.odb flow/common/picture.tcl
	@export TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" IN_DEF=$(TILE_ECO_DIR)/final.def OUT_PNG=$@; \
	$(call eco_run,$(TILE_ECO_LOGS)/final_picture.log,$(call run_picture,flow/common/picture.tcl))
