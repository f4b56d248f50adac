# HAND-OFF VIEWS
# One folder a level for chip integration: GDS, abstract, netlist, parasitics, timing models at SS, TT and
# FF, and self-contained constraints of each mode. The tile's views come from its own flow. The top's
# parasitics, timing models and abstract, and the constraints of both levels, are made here from the final
# databases.
HANDOFF_DIR := build/handoff$(GRADE_TAG)
HANDOFF_WORK := build/handoff_work$(GRADE_TAG)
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

# LIBERTY FOR THE TIMER SESSIONS
# The clock gate's clock arc loses its enable condition, as in the project's flat sessions and in
# sign-off, so that a gate whose enable is held at 1 by case analysis still passes the clock.
HANDOFF_LIB_DIR := $(HANDOFF_WORK)/liberty

$(HANDOFF_LIB_DIR)/asap7sc7p5t_SEQ_%.lib: $(LIB_DIR)/asap7sc7p5t_SEQ_%.lib
	@mkdir -p $(@D)
	@awk '/when : "\(ENA\) \+ \(!ENA \* SE\)";/ && previous ~ /timing_type : combinational/ { previous = $$0; next } \
	  { print; previous = $$0 }' $< > $@.tmp
	@mv $@.tmp $@

# handoff_libs CORNER: the cells of every threshold at SS, TT or FF with the gate copy, then the SRAMs.
HANDOFF_SRAM_LIBS := $(foreach sram,$(TOP_SRAMS),$(LIB_DIR)/$(sram).lib)
handoff_libs = $(patsubst $(LIB_DIR)/asap7sc7p5t_SEQ_%,$(HANDOFF_LIB_DIR)/asap7sc7p5t_SEQ_%,$(call corner_libs,$(1))) \
  $(HANDOFF_SRAM_LIBS)
handoff_seq_libs = $(filter $(HANDOFF_LIB_DIR)/%,$(call handoff_libs,$(1)))

# TIMER SESSIONS ON THE HAND-OFF VIEWS
# A level is read from its hand-off netlist and parasitics, the top with the tile's hand-off abstract and
# Liberty. Resolving the port budgets loads every corner, so that the helper's reference pin is nearest
# the mean at each of them.
HANDOFF_TIMING_CORNERS := SS TT FF
handoff_lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))
handoff_cell_libs = $(filter-out $(HANDOFF_SRAM_LIBS),$(call handoff_libs,$(1)))
HANDOFF_SRAM_LEFS := $(foreach sram,$(TOP_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)

HANDOFF_SESSION_LIBS_$(TILE) = $(call handoff_cell_libs,$(1))
HANDOFF_SESSION_LIBS_$(TOP) = $(call handoff_libs,$(1)) $(HANDOFF_DIR)/$(TILE)/$(TILE)_$(call handoff_lower,$(1)).lib
HANDOFF_SESSION_LEFS_$(TILE) := $(CELL_LEFS)
HANDOFF_SESSION_LEFS_$(TOP) := $(CELL_LEFS) $(HANDOFF_SRAM_LEFS) $(HANDOFF_DIR)/$(TILE)/$(TILE).lef

# handoff_session_env LEVEL: the settings of timing_session.tcl.
handoff_session_env = DESIGN=$(1) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(HANDOFF_SESSION_LEFS_$(1))" \
  NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v SPEF=$(HANDOFF_DIR)/$(1)/$(1).spef CORNERS="$(HANDOFF_TIMING_CORNERS)" \
  $(foreach corner,$(HANDOFF_TIMING_CORNERS),LIBS_$(corner)="$(call HANDOFF_SESSION_LIBS_$(1),$(corner))")

# handoff_session_inputs LEVEL
handoff_session_inputs = $(addprefix $(HANDOFF_DIR)/$(1)/,$(1).v $(1).spef) $(filter $(HANDOFF_DIR)/% $(HANDOFF_LIB_DIR)/%, \
  $(HANDOFF_SESSION_LEFS_$(1)) $(foreach corner,$(HANDOFF_TIMING_CORNERS),$(call HANDOFF_SESSION_LIBS_$(1),$(corner)))) \
  flow/handoff/timing_session.tcl flow/handoff/slack_report.tcl

# CONSTRAINTS OF EACH MODE
# The project's constraints source the sign-off helper, which integration does not have, for the port
# budgets. A session on the routed level runs them and records what the helper resolved, the reference
# pin of each clock and every port delay as a number, and times the level under them at each corner.
# The mode's file is then written with those values in place and the project's files it sources inline.
handoff_mode_dir = $(HANDOFF_WORK)/$(1)/$(2)

define handoff_constraints
$(call handoff_mode_dir,$(1),$(2))/records.tsv $(call handoff_mode_dir,$(1),$(2))/project.tsv &: \
  $(call handoff_session_inputs,$(1)) $(wildcard constraints/$(1)_*.sdc) flow/handoff/resolve_sdc.tcl
	@echo "port budgets of $(1) in $(2) mode"
	@mkdir -p $(call handoff_mode_dir,$(1),$(2))
	@export $(call handoff_session_env,$(1)) MODE=$(2) SDC=constraints/$(1)$(GRADE_TAG)_$(2).sdc \
	  OUT_RECORDS=$(call handoff_mode_dir,$(1),$(2))/records.tsv OUT_TIMING=$(call handoff_mode_dir,$(1),$(2))/project.tsv; \
	$$(call handoff_run,$(call handoff_mode_dir,$(1),$(2))/resolve.log,$(OPENROAD) -threads 1 flow/handoff/resolve_sdc.tcl)

$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc: $(call handoff_mode_dir,$(1),$(2))/records.tsv flow/handoff/write_sdc.py
	@$(PYTHON) flow/handoff/write_sdc.py --sdc constraints/$(1)$(GRADE_TAG)_$(2).sdc --records $$< --out $$@.tmp
	@mv $$@.tmp $$@

# The hand-off constraints alone, in a fresh session set up as the one above.
$(call handoff_mode_dir,$(1),$(2))/handoff.tsv: $(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc $(call handoff_session_inputs,$(1)) \
  flow/handoff/sdc_timing.tcl
	@echo "hand-off constraints of $(1) in $(2) mode"
	@export $(call handoff_session_env,$(1)) SDC=$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc OUT_TIMING=$$@; \
	$$(call handoff_run,$(call handoff_mode_dir,$(1),$(2))/handoff.log,$(OPENROAD) -threads 1 flow/handoff/sdc_timing.tcl)
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_constraints,$(level),$(mode)))))

# TILE
# Copies of the tile flow's final views. A copy is rewritten only when its source differs, so that a run
# on layouts that make is told not to rebuild (make -o) still takes their current files.
handoff_copy = mkdir -p $(@D); cmp -s $(1) $@ || cp $(1) $@

$(HANDOFF_DIR)/$(TILE)/$(TILE).gds: $(TILE_RELEASE_DIR)/final.gds FORCE
	@$(call handoff_copy,$<)

$(HANDOFF_DIR)/$(TILE)/$(TILE).lef: $(TILE_RELEASE_DIR)/$(TILE).lef FORCE
	@$(call handoff_copy,$<)

$(HANDOFF_DIR)/$(TILE)/$(TILE)_%.lib: $(TILE_RELEASE_DIR)/$(TILE)_%.lib FORCE
	@$(call handoff_copy,$<)

# The routing stage writes the netlist beside its database. The parasitics are the views' own, which
# OpenROAD extracts from the routed layout as sign-off does.
$(HANDOFF_DIR)/$(TILE)/$(TILE).v: $(TILE_RELEASE_DIR)/final.odb FORCE
	@$(call handoff_copy,$(TILE_RELEASE_DIR)/final.v)

$(HANDOFF_DIR)/$(TILE)/$(TILE).spef: $(TILE_RELEASE_DIR)/views.spef FORCE
	@$(call handoff_copy,$<)

# TOP: GDS AND NETLIST
$(HANDOFF_DIR)/$(TOP)/$(TOP).gds: $(TOP_RELEASE_DIR)/final.gds FORCE
	@$(call handoff_copy,$<)

$(HANDOFF_DIR)/$(TOP)/$(TOP).v: $(TOP_RELEASE_DIR)/final.odb FORCE
	@$(call handoff_copy,$(TOP_RELEASE_DIR)/final.v)

# The views made here from the top's final layout follow its content, so that a run that make is told not
# to rebuild the layout for (make -o) still remakes them after the layout has changed.
HANDOFF_TOP_STAMP := $(HANDOFF_WORK)/$(TOP)/layout.inputs

$(HANDOFF_TOP_STAMP): $(TOP_RELEASE_DIR)/final.odb FORCE
	$(call stamp,$(TOP_RELEASE_DIR)/final.odb $(TOP_RELEASE_DIR)/final.def,)

# Settings that every session on the top's final database reads.
HANDOFF_TOP_ENV := DESIGN=$(TOP) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS) $(TOP_MACRO_LEFS)" \
  RC_SCRIPT=$(RC_SCRIPT) IN_DB=$(TOP_RELEASE_DIR)/final.odb

# TOP: PARASITICS
# OpenROAD extracts the routed top as sign-off does, like the tile's views.
$(HANDOFF_DIR)/$(TOP)/$(TOP).spef: $(HANDOFF_TOP_STAMP) flow/common/extract.tcl
	@echo "parasitics of $(TOP)"
	@mkdir -p $(@D)
	@export TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS) $(TOP_MACRO_LEFS)" RC_SCRIPT=$(RC_SCRIPT) RCX_RULES=$(RCX_RULES) \
	  IN_DEF=$(TOP_RELEASE_DIR)/final.def OUT_SPEF=$@.tmp; \
	$(call handoff_run,$(HANDOFF_LOGS)/$(TOP)_spef.log,$(OPENROAD) -threads $(HANDOFF_THREADS) flow/common/extract.tcl)
	@mv $@.tmp $@

# TOP: TIMING MODELS
# One session a corner, with only that corner's cells, the tile's hand-off model at the same corner and the
# SRAMs' typical view. The constraints are the layout's, which leave the scan enable free so that the model keeps
# the arcs of both modes, less the port drivers, which the model would count into every arc.
HANDOFF_VIEW_SDC := $(HANDOFF_WORK)/$(TOP)/views/$(notdir $(TOP_SDC_LAYOUT))
HANDOFF_LIBS_ss := $(LIBS_SS)
HANDOFF_LIBS_tt := $(LIBS_TT)
HANDOFF_LIBS_ff := $(LIBS_FF)

$(HANDOFF_VIEW_SDC): $(wildcard constraints/$(TOP)_*.sdc) flow/handoff/copy_sdc.py
	@rm -rf $(@D)
	@$(PYTHON) flow/handoff/copy_sdc.py --out $(@D) --drop set_driving_cell $(TOP_SDC_LAYOUT)

HANDOFF_MODEL_WORK := $(HANDOFF_WORK)/$(TOP)/model

# One session for each value of test_mode, the functional mode's 0 and the shift mode's 1.
define handoff_writer
$(HANDOFF_MODEL_WORK)/$(TOP)_%_test$(1).lib: $(HANDOFF_TOP_STAMP) $(HANDOFF_DIR)/$(TOP)/$(TOP).spef $(HANDOFF_VIEW_SDC) \
  $(HANDOFF_DIR)/$(TILE)/$(TILE)_%.lib flow/handoff/timing_model.tcl flow/common/open.tcl
	@echo "timing model of $(TOP) at $$* with test_mode at $(1)"
	@mkdir -p $$(@D)
	@export $(HANDOFF_TOP_ENV) LIBS="$$(HANDOFF_LIBS_$$*) $(HANDOFF_SRAM_LIBS) $(HANDOFF_DIR)/$(TILE)/$(TILE)_$$*.lib" \
	  SPEF=$(HANDOFF_DIR)/$(TOP)/$(TOP).spef VIEW_SDC=$(HANDOFF_VIEW_SDC) CORNER=$$* VIEW_TEST_MODE=$(1) OUT_LIB=$$@.tmp; \
	$$(call handoff_run,$(HANDOFF_LOGS)/$(TOP)_lib_$$*_test$(1).log,$$(call run_layout,$(HANDOFF_THREADS),flow/handoff/timing_model.tcl))
	@mv $$@.tmp $$@
endef
$(foreach value,0 1,$(eval $(call handoff_writer,$(value))))

# TOP: ARCS OF THE TIMING MODELS
# model_arcs.py joins the two sessions' models, with the arcs that differ under a condition on test_mode.
# The writer leaves out the bounds that time the resets' assertion and crossings and the exceptions of
# the synchronizers' test-mode bypass, so the arcs at core_rst_n and reg_rst_n are written from the
# block's own timing of them in each mode: the top with the tiles' models, whose paths from the resets
# stay in the top. The other inputs' constraint tables keep the writer's shape and move to the block's
# own required times at the specification's port driver. The models are then judged against flat timing
# below.
HANDOFF_RESETS := core_rst_n=core_clk reg_rst_n=reg_clk
HANDOFF_MODE_CONDITIONS := func=!test_mode shift=test_mode
handoff_upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))
handoff_model_sdc = $(HANDOFF_MODEL_WORK)/$(TOP)_$(1)_model.sdc
HANDOFF_FLAT_ENV := FLAT_TILE=$(TILE) FLAT_TOP=$(TOP) FLAT_ROOT=$(CURDIR) \
  FLAT_TOP_NETLIST=$(HANDOFF_DIR)/$(TOP)/$(TOP).v FLAT_CHECKS= FLAT_BOUNDARY=0 FLAT_CLOCK=core_clk \
  FLAT_CLOCK_PIN=core_clk FLAT_CHAIN_INPUTS="chain_sum_in* chain_bus_in*"

# A model has no tile pins. The exceptions through them touch only paths inside the block.
$(HANDOFF_MODEL_WORK)/$(TOP)_%_model.sdc: constraints/$(TOP)$(GRADE_TAG)_%.sdc
	@mkdir -p $(@D)
	@grep -v 'u_tile_' $< > $@

# handoff_model_session FACTS, CORNER, MODE, LIBERTY: one instance of a model in a netlist of the block's ports.
handoff_model_session = mkdir -p $(dir $(1)); rm -f $(1); \
  export $(HANDOFF_FLAT_ENV) FLAT_REPORTS=$(dir $(1)) PORT_FACTS=$(1) FLAT_LIBS="$(call handoff_libs,$(2))" \
  FLAT_MODE=$(3) FLAT_CORNER=$(2) FLAT_SDC=$(call handoff_model_sdc,$(3)) BLOCK_CONTEXT=$(dir $(1))context.v \
  BLOCK_LIBERTY=$(4); \
  $(call handoff_run,$(dir $(1))sta.log,$(STA) -threads 1 flow/handoff/block_ports.tcl)

HANDOFF_MODEL_ARCS = $(PYTHON) flow/handoff/model_arcs.py $(addprefix --condition ,$(HANDOFF_MODE_CONDITIONS)) --functional func

define handoff_model_sessions
$(HANDOFF_MODEL_WORK)/$(1)/block_$(2)/ports.tsv: $(HANDOFF_DIR)/$(TOP)/$(TOP).v $(HANDOFF_DIR)/$(TOP)/$(TOP).spef \
  $(HANDOFF_DIR)/$(TILE)/$(TILE)_$(1).lib $(call handoff_seq_libs,$(call handoff_upper,$(1))) \
  $(wildcard constraints/$(TOP)_*.sdc) flow/handoff/block_ports.tcl
	@mkdir -p $$(@D)
	@rm -f $$@
	@export $(HANDOFF_FLAT_ENV) FLAT_REPORTS=$$(@D) PORT_FACTS=$$@ FLAT_LIBS="$(call handoff_libs,$(call handoff_upper,$(1)))" \
	  FLAT_MODE=$(2) FLAT_CORNER=$(call handoff_upper,$(1)) FLAT_SDC=constraints/$(TOP)$(GRADE_TAG)_$(2).sdc \
	  FLAT_TOP_SPEF=$(HANDOFF_DIR)/$(TOP)/$(TOP).spef BLOCK_TILE_LIBERTY=$(HANDOFF_DIR)/$(TILE)/$(TILE)_$(1).lib; \
	$$(call handoff_run,$$(@D)/sta.log,$(STA) -threads 1 flow/handoff/block_ports.tcl)

$(HANDOFF_MODEL_WORK)/$(1)/zero_$(2)/ports.tsv: $(HANDOFF_MODEL_WORK)/$(TOP)_$(1)_zero.lib $(HANDOFF_DIR)/$(TOP)/$(TOP).v \
  $(call handoff_model_sdc,$(2)) $(call handoff_seq_libs,$(call handoff_upper,$(1))) flow/handoff/block_ports.tcl
	@$$(call handoff_model_session,$$@,$(call handoff_upper,$(1)),$(2),$$<)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_model_sessions,$(corner),$(mode)))))

$(HANDOFF_MODEL_WORK)/$(TOP)_%_merged.lib: $(HANDOFF_MODEL_WORK)/$(TOP)_%_test0.lib $(HANDOFF_MODEL_WORK)/$(TOP)_%_test1.lib \
  flow/handoff/model_arcs.py
	@$(HANDOFF_MODEL_ARCS) merge --base $< --other $(word 2,$^) --out $@.tmp | tee $(HANDOFF_LOGS)/$(TOP)_arcs_$*.log
	@mv $@.tmp $@

$(HANDOFF_MODEL_WORK)/$(TOP)_%_zero.lib: $(HANDOFF_MODEL_WORK)/$(TOP)_%_merged.lib \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_MODEL_WORK)/%/block_$(mode)/ports.tsv) flow/handoff/model_arcs.py
	@$(HANDOFF_MODEL_ARCS) zero --base $< $(addprefix --reset ,$(HANDOFF_RESETS)) \
	  $(foreach mode,$(HANDOFF_MODES),--block $(mode)=$(HANDOFF_MODEL_WORK)/$*/block_$(mode)/ports.tsv) --out $@.tmp
	@mv $@.tmp $@

.PRECIOUS: $(HANDOFF_MODEL_WORK)/$(TOP)_%_test0.lib $(HANDOFF_MODEL_WORK)/$(TOP)_%_test1.lib \
  $(HANDOFF_MODEL_WORK)/$(TOP)_%_merged.lib $(HANDOFF_MODEL_WORK)/$(TOP)_%_zero.lib

$(HANDOFF_DIR)/$(TOP)/$(TOP)_%.lib: $(HANDOFF_MODEL_WORK)/$(TOP)_%_zero.lib \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_MODEL_WORK)/%/block_$(mode)/ports.tsv $(HANDOFF_MODEL_WORK)/%/zero_$(mode)/ports.tsv) \
  flow/handoff/model_arcs.py
	@echo "arcs of the timing model of $(TOP) at $*"
	@mkdir -p $(@D)
	@$(HANDOFF_MODEL_ARCS) fit --base $< $(addprefix --reset ,$(HANDOFF_RESETS)) \
	  $(foreach mode,$(HANDOFF_MODES),--block $(mode)=$(HANDOFF_MODEL_WORK)/$*/block_$(mode)/ports.tsv \
	  --model $(mode)=$(HANDOFF_MODEL_WORK)/$*/zero_$(mode)/ports.tsv) --out $@.tmp | tee -a $(HANDOFF_LOGS)/$(TOP)_arcs_$*.log
	@mv $@.tmp $@

# TOP: ABSTRACT
# The layout tool writes one abstract with every used layer blocked and one with the exact shapes. The
# script then opens the reserved M7 tracks, keeps the M8 straps as obstructions and the M9 straps as the
# supply pins.
HANDOFF_BLOCKED_LEF := $(HANDOFF_WORK)/$(TOP)/blocked.lef
HANDOFF_EXACT_LEF := $(HANDOFF_WORK)/$(TOP)/exact.lef

$(HANDOFF_BLOCKED_LEF) $(HANDOFF_EXACT_LEF) &: $(HANDOFF_TOP_STAMP) flow/handoff/abstract.tcl flow/common/open.tcl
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
# Each file with its size, checksum, corner or mode and the script that wrote it, the commit and the state
# of the work tree, and notes for integration. It is written afresh on every run.
HANDOFF_GENERATORS_$(TILE) := $(TILE).gds=flow/common/stream.py $(TILE).lef=flow/tile/abstract.tcl \
  $(TILE).v=flow/tile/route.tcl $(TILE).spef=flow/common/extract.tcl \
  $(foreach corner,$(HANDOFF_CORNERS),$(TILE)_$(corner).lib=flow/tile/views.tcl)
HANDOFF_GENERATORS_$(TOP) := $(TOP).gds=flow/top/stream.py $(TOP).lef=flow/handoff/abstract.tcl+flow/handoff/abstract.py \
  $(TOP).v=flow/top/final.tcl $(TOP).spef=flow/common/extract.tcl \
  $(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(corner).lib=flow/handoff/timing_model.tcl+flow/handoff/model_arcs.py)
HANDOFF_COPIED_$(TILE) := $(TILE).gds=$(TILE_RELEASE_DIR)/final.gds $(TILE).lef=$(TILE_RELEASE_DIR)/$(TILE).lef $(TILE).v=$(TILE_RELEASE_DIR)/final.v \
  $(TILE).spef=$(TILE_RELEASE_DIR)/views.spef $(foreach corner,$(HANDOFF_CORNERS),$(TILE)_$(corner).lib=$(TILE_RELEASE_DIR)/$(TILE)_$(corner).lib)
HANDOFF_COPIED_$(TOP) := $(TOP).gds=$(TOP_RELEASE_DIR)/final.gds $(TOP).v=$(TOP_RELEASE_DIR)/final.v

HANDOFF_SDC_NOTE := The constraints of each mode are self-contained. The port budgets that the project's \
  constraints take from the sign-off helper (at_mean_arrival) are written out as the helper resolved them on \
  the routed level with SS, TT and FF loaded: each clock's reference pin and every delay as a number. They \
  need the clock tree propagated, which they set. They were checked in OpenSTA with the kit's cells, the clock \
  gates' clock arc read without its enable condition as sign-off reads it.
HANDOFF_NOTES_$(TILE) := --note "$(HANDOFF_SDC_NOTE)" \
  --note "The abstract blocks M1 to M6 over the outline. The chain pins are on M4 on the west (inputs) and east \
  (outputs) edges, each output at its input's height, the others on M5 on the south edge, and VDD and VSS are \
  the M6 straps."
HANDOFF_NOTES_$(TOP) := --note "$(HANDOFF_SDC_NOTE) They were checked with the tiles read by their Liberty in ../$(TILE)." \
  --note "The tiles u_tile_0 to u_tile_11 are instances of $(TILE), whose views are in ../$(TILE). Its SPEF \
  is read once for each tile, with -path." \
  --note "The SRAMs $(TOP_SRAMS) are the ASAP7 platform's, with a typical Liberty view only. The GDS holds them as \
  empty cells." \
  --note "All signal pins are on M6 on the west edge. The abstract leaves each reserved M7 track \
  (x = $(word 1,$(TOP_RESERVED_M7)) + $(word 2,$(TOP_RESERVED_M7)) i um) free, with the M7 spacing on both sides, \
  and blocks the rest of M1 to M7. The M8 straps are obstructions, and VDD and VSS are the M9 straps." \
  --note "The timing models come from the layout constraints, which time both modes with scan_en free, without the \
  port drivers. The arcs at core_rst_n and reg_rst_n are written from the block's own timing of the resets in \
  each mode: recovery and removal of the release against the reset's own clock while test_mode is 0, the \
  bypass's setup and hold while it is 1, and the assertion's bound as a setup arc. Each model lies within \
  10 ps of flat timing at every timed port in both modes. The clock-to-output arcs hold no derate, so the \
  chip's derate applies to them once; the setup and hold arcs keep the block's own 5%."

define handoff_manifest
$(HANDOFF_DIR)/$(1)/MANIFEST: $(call handoff_files,$(1)) flow/handoff/manifest.py FORCE
	@$(PYTHON) flow/handoff/manifest.py --cell $(1) --files $(call handoff_files,$(1)) \
	  $(addprefix --generator ,$(HANDOFF_GENERATORS_$(1)) $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc=flow/handoff/resolve_sdc.tcl+flow/handoff/write_sdc.py)) \
	  $(addprefix --copied ,$(HANDOFF_COPIED_$(1))) $(HANDOFF_NOTES_$(1)) > $$@.tmp
	@mv $$@.tmp $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_manifest,$(level))))

# CHECK
# Each level's abstract, models and netlist name the same ports, the pins lie on the edges and layers of
# the plan, the supply pins on their straps, M1 to M6 are blocked, and the top's abstract leaves every
# reserved M7 track free while blocking the rest of M7. Each mode's constraints source nothing from outside
# the folder, read without a message in a fresh session and give the project's constraints' worst slack
# there. Both levels are checked before the target fails.
HANDOFF_BLOCKED_LAYERS := M1 M2 M3 M4 M5 M6
HANDOFF_LEF_$(TILE) := --pins 'chain_*_in*=west:M4' 'chain_*_out*=east:M4' '*=south:M5' --abut _in[ _out[ \
  --supply-layer M6
HANDOFF_LEF_$(TOP) := --pins '*=west:M6' --pin-y core_clk 105.168 --supply-layer M9 --obstructed M8 \
  --tech $(TECH_LEF) --reserved $(TOP_RESERVED_M7)

# The slack figures may differ by the rounding of the written delays (1e-6 ps) and slack (1e-4 ps) only.
HANDOFF_SLACK_TOLERANCE := 0.01

# Views copied from each level's build, which must still equal their source when checked.
HANDOFF_COPIES_$(TILE) := --copy $(TILE_RELEASE_DIR)/final.gds $(HANDOFF_DIR)/$(TILE)/$(TILE).gds \
  --copy $(TILE_RELEASE_DIR)/final.v $(HANDOFF_DIR)/$(TILE)/$(TILE).v --copy $(TILE_RELEASE_DIR)/views.spef $(HANDOFF_DIR)/$(TILE)/$(TILE).spef \
  --copy $(TILE_RELEASE_DIR)/$(TILE).lef $(HANDOFF_DIR)/$(TILE)/$(TILE).lef \
  $(foreach corner,$(HANDOFF_CORNERS),--copy $(TILE_RELEASE_DIR)/$(TILE)_$(corner).lib $(HANDOFF_DIR)/$(TILE)/$(TILE)_$(corner).lib)
HANDOFF_COPIES_$(TOP) := --copy $(TOP_RELEASE_DIR)/final.gds $(HANDOFF_DIR)/$(TOP)/$(TOP).gds \
  --copy $(TOP_RELEASE_DIR)/final.v $(HANDOFF_DIR)/$(TOP)/$(TOP).v

# handoff_timing_files LEVEL
handoff_timing_files = $(foreach mode,$(HANDOFF_MODES),$(addprefix $(call handoff_mode_dir,$(1),$(mode))/,project.tsv handoff.tsv))

# handoff_check LEVEL
handoff_check = $(PYTHON) flow/handoff/check_handoff.py --cell $(1) --netlist $(HANDOFF_DIR)/$(1)/$(1).v \
  --lef $(HANDOFF_DIR)/$(1)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),--liberty $(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),--sdc $(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc) \
  $(foreach mode,$(HANDOFF_MODES),--timing $(mode) $(addprefix $(call handoff_mode_dir,$(1),$(mode))/,project.tsv handoff.tsv handoff.log)) \
  --tolerance $(HANDOFF_SLACK_TOLERANCE) --manifest $(HANDOFF_DIR)/$(1)/MANIFEST \
  --files $(call handoff_files,$(1)) $(HANDOFF_DIR)/$(1)/MANIFEST $(HANDOFF_COPIES_$(1)) \
  --blocked $(HANDOFF_BLOCKED_LAYERS) $(HANDOFF_LEF_$(1))

handoff-check: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/MANIFEST $(call handoff_timing_files,$(level)))
	@status=0; \
	$(call handoff_check,$(TILE)) || status=1; \
	$(call handoff_check,$(TOP)) || status=1; \
	$(MAKE) --no-print-directory handoff-views || status=1; \
	exit $$status

handoff-clean:
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)

# BLOCK VIEWS AGAINST FLAT TIMING
# The block's models are judged as the tile's are: the block is timed in each mode at each corner, flat
# from the hand-off netlists and parasitics of both levels and as one instance of its model, and the
# required and arrival times at its ports, and the delays from an input to an output, are compared with
# a bar of 10 ps. A flat session takes about 7 minutes and 5 GB, so HANDOFF_VIEW_SLOTS of them run at
# once. The own checks of make signoff run the same comparison on their own flat sessions.
HANDOFF_VIEWS_DIR := $(HANDOFF_WORK)/$(TOP)/views_check
HANDOFF_VIEW_CORNERS := SS TT FF
HANDOFF_VIEW_SLOTS ?= 3
handoff_port_facts = $(HANDOFF_VIEWS_DIR)/$(1)_$(2)_$(3)/ports.tsv
HANDOFF_VIEW_SESSIONS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_VIEW_CORNERS),$(mode)_$(corner)))
HANDOFF_FLAT_FACTS := $(foreach session,$(HANDOFF_VIEW_SESSIONS),$(HANDOFF_VIEWS_DIR)/flat_$(session)/ports.tsv)
HANDOFF_MODEL_FACTS := $(foreach session,$(HANDOFF_VIEW_SESSIONS),$(HANDOFF_VIEWS_DIR)/model_$(session)/ports.tsv)

define handoff_block_sessions
$(call handoff_port_facts,flat,$(1),$(2)): $(addprefix $(HANDOFF_DIR)/,$(TILE)/$(TILE).v $(TILE)/$(TILE).spef $(TOP)/$(TOP).v \
  $(TOP)/$(TOP).spef) $(call handoff_seq_libs,$(2)) $(wildcard constraints/$(TOP)_*.sdc) scripts/flat_timing.tcl \
  flow/handoff/block_ports.tcl
	@echo "flat block $(1) $(2)"
	@mkdir -p $$(@D)
	@rm -f $$@
	@export $(HANDOFF_FLAT_ENV) FLAT_FACTS=$$(@D)/facts.tsv FLAT_REPORTS=$$(@D) PORT_FACTS=$$@ \
	  FLAT_LIBS="$(call handoff_libs,$(2))" FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=constraints/$(TOP)$(GRADE_TAG)_$(1).sdc \
	  FLAT_INSTANCES="$(foreach index,0 1 2 3 4 5 6 7 8 9 10 11,u_tile_$(index))" \
	  FLAT_TILE_NETLIST=$(HANDOFF_DIR)/$(TILE)/$(TILE).v FLAT_TILE_SPEF=$(HANDOFF_DIR)/$(TILE)/$(TILE).spef \
	  FLAT_TOP_SPEF=$(HANDOFF_DIR)/$(TOP)/$(TOP).spef; \
	$$(call handoff_run,$$(@D)/sta.log,$(STA) -threads 1 flow/handoff/block_ports.tcl)

$(call handoff_port_facts,model,$(1),$(2)): $(HANDOFF_DIR)/$(TOP)/$(TOP)_$(call handoff_lower,$(2)).lib $(HANDOFF_DIR)/$(TOP)/$(TOP).v \
  $(call handoff_model_sdc,$(1)) $(call handoff_seq_libs,$(2)) flow/handoff/block_ports.tcl
	@echo "block model $(1) $(2)"
	@$$(call handoff_model_session,$$@,$(2),$(1),$$<)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_VIEW_CORNERS),$(eval $(call handoff_block_sessions,$(mode),$(corner)))))

# check_block_views FLAT FACTS, MODEL FACTS
check_block_views = $(PYTHON) flow/handoff/check_block_views.py $(1) $(2) \
  $(foreach facts,$(1),--flat-facts $(dir $(facts))facts.tsv)

.PHONY: handoff-views signoff-block-views
handoff-views:
	@$(MAKE) --no-print-directory -j $(HANDOFF_VIEW_SLOTS) $(HANDOFF_FLAT_FACTS) $(HANDOFF_MODEL_FACTS)
	$(call check_block_views,$(HANDOFF_FLAT_FACTS),$(HANDOFF_MODEL_FACTS))

# The own checks compare the models with the own flat sessions, which also write the port records.
OWN_BLOCK_MODEL_FACTS := $(foreach session,$(OWN_SESSIONS),$(OWN_DIR)/block_model/$(session)/ports.tsv)
define own_block_model
$(OWN_DIR)/block_model/$(1)/ports.tsv: $(HANDOFF_DIR)/$(TOP)/$(TOP)_$(call handoff_lower,$(call own_corner,$(1))).lib \
  $(HANDOFF_DIR)/$(TOP)/$(TOP).v $(call handoff_model_sdc,$(call own_mode,$(1))) \
  $(call handoff_seq_libs,$(call own_corner,$(1))) flow/handoff/block_ports.tcl
	@echo "block model $(1)"
	@$$(call handoff_model_session,$$@,$(call own_corner,$(1)),$(call own_mode,$(1)),$$<)
endef
$(foreach session,$(OWN_SESSIONS),$(eval $(call own_block_model,$(session))))

signoff-block-views: $(foreach session,$(OWN_SESSIONS),$(call own_facts,$(session))) $(OWN_BLOCK_MODEL_FACTS)
	$(call check_block_views,$(foreach session,$(OWN_SESSIONS),$(OWN_DIR)/flat/$(session)/ports.tsv),$(OWN_BLOCK_MODEL_FACTS))

signoff-own: signoff-block-views
