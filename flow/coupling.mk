# COUPLING FROM THE RESERVED M7 TRACKS
# The chip routes other slices' sample buses on the block's reserved M7 tracks, at minimum spacing from the
# block's own M7 wires. The final layout is extracted with a minimum-width wire on every reserved track,
# and the block is timed flat with those couplings grounded times a Miller factor, against the same
# sessions on the layout as it is. Run with make -j, so that the sessions fill the slots.
COUPLING_DIR ?= build/coupling$(GRADE_TAG)
COUPLING_THREADS ?= 2
COUPLING_SLOTS ?= 4
COUPLING_EXTRACT_THREADS ?= 2
COUPLING_PATHS ?= 60

# Reserved tracks left empty, as indices and ranges (3 5-9); by default every track carries a wire.
COUPLING_SKIP ?=

# The largest loss of slack allowed on any path, core_clk's setup and hold uncertainty (ps).
COUPLING_SETUP_LOSS ?= 20
COUPLING_HOLD_LOSS ?= 8

.PHONY: check-coupling

# EXTRACTION
# Every extraction reads one copy of the final layout, taken when its content differs from the last, so
# that a rebuild of the layout during a run can't mix two layouts. The runs follow the content of that
# copy and of the files that extraction reads, never their dates, and nothing here can start the flow.
COUPLING_DEF := $(COUPLING_DIR)/layout/final.def
COUPLING_STAMP := $(COUPLING_DIR)/layout.inputs
COUPLING_LEFS := $(CELL_LEFS) $(TOP_MACRO_LEFS)
COUPLING_ENV := TECH_LEF=$(TECH_LEF) CELL_LEFS="$(COUPLING_LEFS)" RC_SCRIPT=$(RC_SCRIPT) RCX_RULES=$(RCX_RULES) \
  IN_DEF=$(COUPLING_DEF)

$(COUPLING_STAMP): FORCE
	@mkdir -p $(dir $(COUPLING_DEF))
	@cmp -s $(TOP_RELEASE_DIR)/final.def $(COUPLING_DEF) || cp $(TOP_RELEASE_DIR)/final.def $(COUPLING_DEF)
	$(call stamp,$(COUPLING_DEF) $(TECH_LEF) $(COUPLING_LEFS) $(RC_SCRIPT) $(RCX_RULES),\
	  reserved=$(TOP_RESERVED_M7) skip=$(COUPLING_SKIP))

# coupling_run LOG, COMMAND
coupling_run = if ! $(2) > $(1) 2>&1; then echo "failed, see $(1)"; exit 1; fi

# The flow's own extraction, to show that the baseline below is the same file.
$(COUPLING_DIR)/extract.spef: $(COUPLING_STAMP) flow/common/extract.tcl
	@echo "extraction of $(TOP) by the flow's script"
	@export $(COUPLING_ENV) OUT_SPEF=$@.tmp; \
	$(call coupling_run,$(COUPLING_DIR)/extract.log,$(OPENROAD) -threads $(COUPLING_EXTRACT_THREADS) flow/common/extract.tcl)
	@mv $@.tmp $@

$(COUPLING_DIR)/baseline.spef $(COUPLING_DIR)/netlist.v &: $(COUPLING_STAMP) scripts/m7_aggressors.tcl
	@echo "extraction of $(TOP) with the reserved tracks empty"
	@export $(COUPLING_ENV) OUT_SPEF=$(COUPLING_DIR)/baseline.spef.tmp OUT_NETLIST=$(COUPLING_DIR)/netlist.v.tmp; \
	$(call coupling_run,$(COUPLING_DIR)/baseline.log,$(OPENROAD) -threads $(COUPLING_EXTRACT_THREADS) scripts/m7_aggressors.tcl)
	@mv $(COUPLING_DIR)/netlist.v.tmp $(COUPLING_DIR)/netlist.v
	@mv $(COUPLING_DIR)/baseline.spef.tmp $(COUPLING_DIR)/baseline.spef

$(COUPLING_DIR)/aggressors.spef $(COUPLING_DIR)/tracks.tsv &: $(COUPLING_STAMP) scripts/m7_aggressors.tcl
	@echo "extraction of $(TOP) with wires on the reserved M7 tracks"
	@export $(COUPLING_ENV) RESERVED_M7="$(TOP_RESERVED_M7)" RESERVED_SKIP="$(COUPLING_SKIP)" \
	  OUT_SPEF=$(COUPLING_DIR)/aggressors.spef.tmp \
	  OUT_TRACKS=$(COUPLING_DIR)/tracks.tsv.tmp; \
	$(call coupling_run,$(COUPLING_DIR)/aggressors.log,$(OPENROAD) -threads $(COUPLING_EXTRACT_THREADS) scripts/m7_aggressors.tcl)
	@grep -h "^m7_aggressors:" $(COUPLING_DIR)/aggressors.log
	@mv $(COUPLING_DIR)/tracks.tsv.tmp $(COUPLING_DIR)/tracks.tsv
	@mv $(COUPLING_DIR)/aggressors.spef.tmp $(COUPLING_DIR)/aggressors.spef

# MILLER FACTORS
# 2 for an aggressor that switches against the victim, 0 for one that switches with it. Setup is timed
# at 2; hold at both, and the worse of the two is taken for each group of endpoints.
$(COUPLING_DIR)/miller_%.spef $(COUPLING_DIR)/victims_%.tsv $(COUPLING_DIR)/pairs_%.tsv: $(COUPLING_DIR)/aggressors.spef \
  $(COUPLING_DIR)/tracks.tsv $(COUPLING_DIR)/baseline.spef scripts/m7_miller.py
	@$(PYTHON) scripts/m7_miller.py $< --miller $* --tracks $(COUPLING_DIR)/tracks.tsv \
	  --baseline $(COUPLING_DIR)/baseline.spef --victims $(COUPLING_DIR)/victims_$*.tsv --pairs $(COUPLING_DIR)/pairs_$*.tsv \
	  --out $(COUPLING_DIR)/miller_$*.spef

# CONSTRAINTS
# The sessions read a copy of the block's constraints, taken at the start of each run, so that an edit
# during a run can't give two sessions different constraints. The constraints name their files from the
# project's root, so the copy keeps that layout.
COUPLING_SDC_DIR ?= constraints
COUPLING_ROOT := $(COUPLING_DIR)/root
COUPLING_SDC_STAMP := $(COUPLING_DIR)/constraints.inputs

$(COUPLING_SDC_STAMP): FORCE
	@rm -rf $(COUPLING_ROOT)/constraints
	@mkdir -p $(COUPLING_ROOT)/constraints
	@cp $(COUPLING_SDC_DIR)/$(TOP)_*.sdc $(COUPLING_ROOT)/constraints/
	$(call stamp,$(COUPLING_ROOT)/constraints/*.sdc,)

# FLAT SESSIONS
# As the project's own (flow/signoff.mk), with the block's netlist and parasitics from the extraction
# here, and the victims' figures and every endpoint's slack added after the session's own facts.
COUPLING_CASES := baseline miller_2 miller_0
COUPLING_SESSIONS_baseline := func_SS shift_SS func_FF shift_FF
COUPLING_SESSIONS_miller_2 := func_SS shift_SS func_FF shift_FF
COUPLING_SESSIONS_miller_0 := func_FF shift_FF
COUPLING_SPEF_baseline := $(COUPLING_DIR)/baseline.spef
COUPLING_SPEF_miller_2 := $(COUPLING_DIR)/miller_2.spef
COUPLING_SPEF_miller_0 := $(COUPLING_DIR)/miller_0.spef
coupling_facts = $(COUPLING_DIR)/$(1)/$(2)/facts.tsv

# coupling_slot COMMAND: runs the command under the first free session lock, waiting for one.
coupling_slot = while true; do \
  for slot in $(shell seq $(COUPLING_SLOTS)); do \
    flock -n -E 75 $(COUPLING_DIR)/session_$$slot.lock sh -c '$(1)' && break 2; \
    [ $$? -eq 75 ] || break 2; \
  done; sleep 5; done

# coupling_session CASE, SESSION
define coupling_session
$(call coupling_facts,$(1),$(2)): $(COUPLING_SPEF_$(1)) $(COUPLING_DIR)/netlist.v $(COUPLING_DIR)/victims_2.tsv \
  $(OWN_TILE_RUN)/layout/final.v $(OWN_TILE_RUN)/parasitics/$(call own_corner,$(2)).spef \
  scripts/flat_timing.tcl scripts/m7_victims.tcl $(COUPLING_SDC_STAMP) \
  $(filter %_$(call own_corner,$(2))_nldm_220123.lib,$(OWN_SEQ_LIBS))
	@echo "flat timing $(1) $(2)"
	@mkdir -p $$(@D)
	@rm -f $$@ $$(@D)/m7.tsv
	@cp scripts/flat_timing.tcl scripts/m7_victims.tcl $$(@D)/
	@export FLAT_FACTS=$$@ FLAT_REPORTS=$$(@D) FLAT_LIBS="$(call own_libs,$(call own_corner,$(2)))" \
	  FLAT_TILE=$(TILE) FLAT_TOP=$(TOP) FLAT_INSTANCES="$(foreach index,0 1 2 3 4 5 6 7 8 9 10 11,u_tile_$(index))" \
	  FLAT_TILE_NETLIST=$(OWN_TILE_RUN)/layout/final.v FLAT_TOP_NETLIST=$(COUPLING_DIR)/netlist.v \
	  FLAT_TILE_SPEF=$(OWN_TILE_RUN)/parasitics/$(call own_corner,$(2)).spef FLAT_TOP_SPEF=$(COUPLING_SPEF_$(1)) \
	  FLAT_ROOT=$(CURDIR)/$(COUPLING_ROOT) FLAT_SDC=constraints/$(TOP)$(GRADE_TAG)_$(call own_mode,$(2)).sdc \
	  FLAT_MODE=$(call own_mode,$(2)) FLAT_CORNER=$(call own_corner,$(2)) \
	  FLAT_CHECKS="$(call own_checks,$(2),$(call own_corner,$(2)))" FLAT_BOUNDARY=1 \
	  FLAT_CLOCK=core_clk FLAT_CLOCK_PIN=core_clk FLAT_CHAIN_INPUTS="chain_sum_in* chain_bus_in*" \
	  M7_FACTS=$$(@D)/m7.tsv M7_VICTIMS=$(COUPLING_DIR)/victims_2.tsv M7_PATHS=$(COUPLING_PATHS); \
	$$(call coupling_slot,$(STA) -threads $(COUPLING_THREADS) $$(@D)/m7_victims.tcl > $$(@D)/sta.log 2>&1); \
	if [ ! -f $$@ ] || [ ! -f $$(@D)/m7.tsv ]; then echo "flat timing $(1) $(2) failed, see $$(@D)/sta.log"; exit 1; fi
endef
$(foreach case,$(COUPLING_CASES),$(foreach session,$(COUPLING_SESSIONS_$(case)), \
  $(eval $(call coupling_session,$(case),$(session)))))

# JUDGEMENT
# Every endpoint group must still pass, and none may lose more than the clock uncertainty.
coupling_dirs = $(foreach case,$(2),$(COUPLING_DIR)/$(case)/$(1))
COUPLING_COMPARE := --check func:SS:setup $(call coupling_dirs,func_SS,baseline miller_2) \
  --check shift:SS:setup $(call coupling_dirs,shift_SS,baseline miller_2) \
  --check func:FF:hold $(call coupling_dirs,func_FF,baseline miller_0 miller_2) \
  --check shift:FF:hold $(call coupling_dirs,shift_FF,baseline miller_0 miller_2)

check-coupling: $(foreach case,$(COUPLING_CASES),$(foreach session,$(COUPLING_SESSIONS_$(case)), \
  $(call coupling_facts,$(case),$(session)))) $(COUPLING_DIR)/extract.spef $(COUPLING_DIR)/pairs_2.tsv scripts/m7_compare.py
	$(PYTHON) scripts/m7_compare.py $(COUPLING_COMPARE) --victims $(COUPLING_DIR)/victims_2.tsv \
	  --pairs $(COUPLING_DIR)/pairs_2.tsv --tracks $(COUPLING_DIR)/tracks.tsv --extract $(COUPLING_DIR)/extract.spef \
	  --baseline $(COUPLING_DIR)/baseline.spef --setup-loss $(COUPLING_SETUP_LOSS) --hold-loss $(COUPLING_HOLD_LOSS) \
	  --paths $(COUPLING_PATHS)
