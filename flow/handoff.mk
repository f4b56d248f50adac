# HAND-OFF VIEWS
# One folder a level for chip integration: GDS, abstract, netlist, parasitics, timing models at SS, TT and
# FF, and the constraints of each mode with the files they source. The tile's views come from its own flow.
# The top's parasitics, timing models and abstract are made here from its final database.
HANDOFF_DIR := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_LOGS := $(HANDOFF_WORK)/logs
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_LEVELS := $(TILE) $(TOP)

# handoff_run LOG, COMMAND: runs a step into its log and appends the wall time.
handoff_run = mkdir -p $(HANDOFF_LOGS); start=$$(date +%s); \
  if ! $(2) > $(1) 2>&1; then echo "failed, see $(1)"; exit 1; fi; \
  echo "runtime_s $$(( $$(date +%s) - start ))" >> $(1)

# handoff_files LEVEL: every view of a level, the mode constraints included.
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/,$(1).gds $(1).lef $(1).v $(1).spef \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc))

.PHONY: handoff handoff-tile handoff-top handoff-check handoff-clean
handoff: handoff-check
handoff-tile: $(HANDOFF_DIR)/$(TILE)/MANIFEST
handoff-top: $(HANDOFF_DIR)/$(TOP)/MANIFEST

# CONSTRAINTS OF EACH MODE
# Files sourced from the repository are copied beside the mode files. The sign-off helper that they
# source stays where it is installed, and the MANIFEST names it.
define handoff_constraints
$(addprefix $(HANDOFF_DIR)/$(1)/,$(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)) &: \
  $(wildcard constraints/$(1)_*.sdc) flow/handoff/copy_sdc.py
	@mkdir -p $(HANDOFF_DIR)/$(1)
	@rm -f $(HANDOFF_DIR)/$(1)/*.sdc
	@$(PYTHON) flow/handoff/copy_sdc.py --out $(HANDOFF_DIR)/$(1) $(foreach mode,$(HANDOFF_MODES),constraints/$(1)_$(mode).sdc)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_constraints,$(level))))

# TILE
# Copies of the tile flow's final views.
$(HANDOFF_DIR)/$(TILE)/$(TILE).gds: $(TILE_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TILE)/$(TILE).lef: $(TILE_DIR)/$(TILE).lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TILE)/$(TILE)_%.lib: $(TILE_DIR)/$(TILE)_%.lib
	@mkdir -p $(@D)
	cp $< $@

# The routing stage writes the netlist and the parasitics beside its database.
$(HANDOFF_DIR)/$(TILE)/$(TILE).v $(HANDOFF_DIR)/$(TILE)/$(TILE).spef: $(TILE_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(TILE_DIR)/final$(suffix $@) $@

# TOP: GDS AND NETLIST
$(HANDOFF_DIR)/$(TOP)/$(TOP).gds: $(TOP_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP)/$(TOP).v: $(TOP_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(TOP_DIR)/final.v $@

# Settings that every session on the top's final database reads.
HANDOFF_TOP_ENV := DESIGN=$(TOP) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS) $(TOP_MACRO_LEFS)" \
  RC_SCRIPT=$(RC_SCRIPT) IN_DB=$(TOP_DIR)/final.odb

# TOP: PARASITICS
$(HANDOFF_DIR)/$(TOP)/$(TOP).spef: $(TOP_DIR)/final.odb flow/handoff/spef.tcl flow/common/open.tcl
	@echo "parasitics of $(TOP)"
	@mkdir -p $(@D)
	@export $(HANDOFF_TOP_ENV) LIBS="" RCX_RULES=$(RCX_RULES) OUT_SPEF=$@.tmp; \
	$(call handoff_run,$(HANDOFF_LOGS)/$(TOP)_spef.log,$(call run_layout,$(HANDOFF_THREADS),flow/handoff/spef.tcl))
	@mv $@.tmp $@

# TOP: TIMING MODELS
# One session a corner, with only that corner's cells, the tile's model at the same corner and the SRAMs'
# typical view. The constraints are the layout's, which leave the scan enable free so that the model keeps
# the arcs of both modes, less the port drivers, which the model would count into every arc.
HANDOFF_VIEW_SDC := $(HANDOFF_WORK)/$(TOP)/views/$(TOP)_layout.sdc
HANDOFF_SRAM_LIBS := $(foreach sram,$(TOP_SRAMS),$(LIB_DIR)/$(sram).lib)
HANDOFF_LIBS_ss := $(LIBS_SS)
HANDOFF_LIBS_tt := $(LIBS_TT)
HANDOFF_LIBS_ff := $(LIBS_FF)

$(HANDOFF_VIEW_SDC): $(wildcard constraints/$(TOP)_*.sdc) flow/handoff/copy_sdc.py
	@rm -rf $(@D)
	@$(PYTHON) flow/handoff/copy_sdc.py --out $(@D) --drop set_driving_cell constraints/$(TOP)_layout.sdc

$(HANDOFF_DIR)/$(TOP)/$(TOP)_%.lib: $(TOP_DIR)/final.odb $(HANDOFF_DIR)/$(TOP)/$(TOP).spef $(HANDOFF_VIEW_SDC) \
  $(TILE_DIR)/$(TILE)_%.lib flow/handoff/timing_model.tcl flow/common/open.tcl
	@echo "timing model of $(TOP) at $*"
	@export $(HANDOFF_TOP_ENV) LIBS="$(HANDOFF_LIBS_$*) $(HANDOFF_SRAM_LIBS) $(TILE_DIR)/$(TILE)_$*.lib" \
	  SPEF=$(HANDOFF_DIR)/$(TOP)/$(TOP).spef VIEW_SDC=$(HANDOFF_VIEW_SDC) CORNER=$* OUT_LIB=$@.tmp; \
	$(call handoff_run,$(HANDOFF_LOGS)/$(TOP)_lib_$*.log,$(call run_layout,$(HANDOFF_THREADS),flow/handoff/timing_model.tcl))
	@mv $@.tmp $@

# TOP: ABSTRACT
# The layout tool writes one abstract with every used layer blocked and one with the exact shapes. The
# script then opens the reserved M7 tracks, keeps the M8 straps as obstructions and the M9 straps as the
# supply pins.
HANDOFF_BLOCKED_LEF := $(HANDOFF_WORK)/$(TOP)/blocked.lef
HANDOFF_EXACT_LEF := $(HANDOFF_WORK)/$(TOP)/exact.lef

$(HANDOFF_BLOCKED_LEF) $(HANDOFF_EXACT_LEF) &: $(TOP_DIR)/final.odb flow/handoff/abstract.tcl flow/common/open.tcl
	@echo "abstracts of $(TOP)"
	@mkdir -p $(@D)
	@export $(HANDOFF_TOP_ENV) LIBS="" OUT_BLOCKED_LEF=$(HANDOFF_BLOCKED_LEF).tmp OUT_EXACT_LEF=$(HANDOFF_EXACT_LEF).tmp; \
	$(call handoff_run,$(HANDOFF_LOGS)/$(TOP)_abstract.log,$(call run_layout,$(HANDOFF_THREADS),flow/handoff/abstract.tcl))
	@grep -h "^handoff:" $(HANDOFF_LOGS)/$(TOP)_abstract.log
	@mv $(HANDOFF_BLOCKED_LEF).tmp $(HANDOFF_BLOCKED_LEF)
	@mv $(HANDOFF_EXACT_LEF).tmp $(HANDOFF_EXACT_LEF)

$(HANDOFF_DIR)/$(TOP)/$(TOP).lef: $(HANDOFF_BLOCKED_LEF) $(HANDOFF_EXACT_LEF) flow/handoff/abstract.py flow/handoff/lef.py
	@mkdir -p $(@D)
	@$(PYTHON) flow/handoff/abstract.py --blocked $(HANDOFF_BLOCKED_LEF) --exact $(HANDOFF_EXACT_LEF) \
	  --tech $(TECH_LEF) --reserved $(TOP_RESERVED_M7) --out $@.tmp
	@mv $@.tmp $@

# MANIFEST
# Each file with its size and checksum, what the constraints source from outside, and notes for
# integration.
HANDOFF_HELPER_NOTE := The constraints source the sign-off helper /opt/signoff/sdc.tcl for at_mean_arrival, \
  which takes the port budgets from the registers' mean clock arrival once the tree is built. It is \
  installed with the sign-off tool and is not copied here.
HANDOFF_NOTES_$(TILE) := --note "$(HANDOFF_HELPER_NOTE)" \
  --note "The abstract blocks M1 to M6 over the outline, and VDD and VSS are the M6 straps."
HANDOFF_NOTES_$(TOP) := --note "$(HANDOFF_HELPER_NOTE)" \
  --note "The tiles u_tile_0 to u_tile_11 are instances of $(TILE), whose views are in ../$(TILE). Its SPEF \
  is read once for each tile, with -path." \
  --note "The SRAMs $(TOP_SRAMS) are the ASAP7 platform's, with a typical Liberty view only. The GDS holds them as \
  empty cells." \
  --note "The abstract leaves each reserved M7 track (x = $(word 1,$(TOP_RESERVED_M7)) + $(word 2,$(TOP_RESERVED_M7)) i um) \
  free, with the M7 spacing on both sides, and blocks the rest of M1 to M7. The M8 straps are obstructions, \
  and VDD and VSS are the M9 straps." \
  --note "The timing models come from the layout constraints, which time both modes with scan_en free, without the \
  port drivers. Exceptions with -through or -to are left out of them, which makes them pessimistic there."

define handoff_manifest
$(HANDOFF_DIR)/$(1)/MANIFEST: $(call handoff_files,$(1)) flow/handoff/manifest.py
	@$(PYTHON) flow/handoff/manifest.py --folder $(HANDOFF_DIR)/$(1) --cell $(1) --source build/$(1) \
	  $(HANDOFF_NOTES_$(1)) > $$@.tmp
	@mv $$@.tmp $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_manifest,$(level))))

# CHECK
# Each level's abstract, models and netlist name the same ports, M1 to M6 are blocked, the constraints
# source nothing that the folder or its MANIFEST lacks, and the top's abstract leaves every reserved M7
# track free while blocking the rest of M7. Both levels are checked before the target fails.
HANDOFF_BLOCKED_LAYERS := M1 M2 M3 M4 M5 M6
HANDOFF_RESERVED_$(TOP) := --tech $(TECH_LEF) --reserved $(TOP_RESERVED_M7)

# Views copied from each level's build, which must still equal their source when checked.
HANDOFF_COPIES_$(TILE) := --copy $(TILE_DIR)/final.gds $(HANDOFF_DIR)/$(TILE)/$(TILE).gds \
  --copy $(TILE_DIR)/final.v $(HANDOFF_DIR)/$(TILE)/$(TILE).v --copy $(TILE_DIR)/final.spef $(HANDOFF_DIR)/$(TILE)/$(TILE).spef \
  --copy $(TILE_DIR)/$(TILE).lef $(HANDOFF_DIR)/$(TILE)/$(TILE).lef \
  $(foreach corner,$(HANDOFF_CORNERS),--copy $(TILE_DIR)/$(TILE)_$(corner).lib $(HANDOFF_DIR)/$(TILE)/$(TILE)_$(corner).lib)
HANDOFF_COPIES_$(TOP) := --copy $(TOP_DIR)/final.gds $(HANDOFF_DIR)/$(TOP)/$(TOP).gds \
  --copy $(TOP_DIR)/final.v $(HANDOFF_DIR)/$(TOP)/$(TOP).v

# handoff_check LEVEL
handoff_check = $(PYTHON) flow/handoff/check_handoff.py --cell $(1) --netlist $(HANDOFF_DIR)/$(1)/$(1).v \
  --lef $(HANDOFF_DIR)/$(1)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),--liberty $(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),--sdc $(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc) --manifest $(HANDOFF_DIR)/$(1)/MANIFEST \
  --files $(call handoff_files,$(1)) $(HANDOFF_DIR)/$(1)/MANIFEST $(HANDOFF_COPIES_$(1)) \
  --blocked $(HANDOFF_BLOCKED_LAYERS) $(HANDOFF_RESERVED_$(1))

handoff-check: $(HANDOFF_DIR)/$(TILE)/MANIFEST $(HANDOFF_DIR)/$(TOP)/MANIFEST
	@status=0; \
	$(call handoff_check,$(TILE)) || status=1; \
	$(call handoff_check,$(TOP)) || status=1; \
	exit $$status

handoff-clean:
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
