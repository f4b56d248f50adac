# PROJECT SIGN-OFF CHECKS
# What the sign-off command does not judge across the hierarchy: flat timing of both levels, the tile's
# models against it, the clock tree of the whole block and the SLVT share. They read the final netlists and
# parasitics of the whole sign-off runs of both levels.
OWN_DIR := build/own_timing$(GRADE_TAG)
OWN_TILE_RUN ?= build/signoff/$(TILE)$(GRADE_TAG)
OWN_TOP_RUN ?= build/signoff/$(TOP)$(GRADE_TAG)
OWN_THREADS ?= 2
OWN_SLOTS ?= 3
OWN_CORNERS := SS TT FF
OWN_MODES := func shift

# The static timer is taken from the tool include when it names one.
STA ?= sta -no_init -no_splash -exit

.PHONY: signoff-flat signoff-views signoff-clocks signoff-vt signoff-own
signoff-own: signoff-flat signoff-views signoff-clocks signoff-vt

# LIBERTY
# Sign-off drops the enable condition of the clock gate's clock arc, so that a gate whose enable or test
# enable is held at 1 by case analysis still passes the clock. The flat sessions read the same copy.
OWN_LIB_DIR := $(OWN_DIR)/liberty
OWN_SEQ_LIBS := $(foreach corner,$(OWN_CORNERS),$(foreach vt,$(VT_TAGS), \
  $(OWN_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(corner)_nldm_220123.lib))

$(OWN_LIB_DIR)/asap7sc7p5t_SEQ_%.lib: $(LIB_DIR)/asap7sc7p5t_SEQ_%.lib
	@mkdir -p $(@D)
	@awk '/when : "\(ENA\) \+ \(!ENA \* SE\)";/ && previous ~ /timing_type : combinational/ { previous = $$0; next } \
	  { print; previous = $$0 }' $< > $@.tmp
	@mv $@.tmp $@

# own_libs CORNER: the cells of every threshold with the gate copy, then the SRAMs' typical views.
own_libs = $(patsubst $(LIB_DIR)/asap7sc7p5t_SEQ_%,$(OWN_LIB_DIR)/asap7sc7p5t_SEQ_%,$(call corner_libs,$(1))) \
  $(foreach sram,$(TOP_SRAMS),$(LIB_DIR)/$(sram).lib)

# FLAT SESSIONS
# One timer session for each mode and corner: setup is judged at SS and hold at FF, clock arrivals and the
# tile's boundary in the functional mode at every corner, and clock-tree slew everywhere. A session holds
# about 4 GB, so at most OWN_SLOTS of them run at once, each on OWN_THREADS threads, whatever make's -j.
# Each also records the block's ports for the check of the block's models.
OWN_SESSIONS := $(foreach mode,$(OWN_MODES),$(foreach corner,$(OWN_CORNERS),$(mode)_$(corner)))
own_facts = $(OWN_DIR)/flat/$(1)/facts.tsv
own_mode = $(word 1,$(subst _, ,$(1)))
own_corner = $(word 2,$(subst _, ,$(1)))
own_checks = $(if $(filter SS,$(2)),setup,$(if $(filter FF,$(2)),hold,))

# The resets' assertion must reach every register that samples it within one core_clk period, on which the
# interface specification's edge counts rest.
OWN_RESETS := core_rst_n reg_rst_n

# The staging registers and their clock gates, which release 1.3's metal-only ECO rewired.
OWN_ENDS := staging {u_reg_file.gen_seg_word*/D u_reg_file.gain_wdata_*/D u_reg_file.gain_index*/D \
  u_reg_file.gen_seg_word*.u_seg_gate.u_icg/ENA u_reg_file.u_gain_*_gate.u_icg/ENA}

OWN_SDCS := $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) $(TOP_SDC_LAYOUT) $(TOP_SDC_SHARED)
OWN_INPUTS := $(OWN_TILE_RUN)/layout/final.v $(OWN_TOP_RUN)/layout/final.v scripts/flat_timing.tcl flow/handoff/block_ports.tcl \
  $(OWN_SDCS)

# own_slot COMMAND: runs the command under the first free session lock, waiting for one.
own_slot = while true; do \
  for slot in $(shell seq $(OWN_SLOTS)); do \
    flock -n -E 75 $(OWN_DIR)/session_$$slot.lock sh -c '$(1)' && break 2; \
    [ $$? -eq 75 ] || break 2; \
  done; sleep 5; done

define own_session
$(call own_facts,$(1)): $(OWN_INPUTS) $(OWN_TILE_RUN)/parasitics/$(call own_corner,$(1)).spef \
  $(OWN_TOP_RUN)/parasitics/$(call own_corner,$(1)).spef \
  $(filter %_$(call own_corner,$(1))_nldm_220123.lib,$(OWN_SEQ_LIBS))
	@echo "flat timing $(1)"
	@mkdir -p $$(@D)
	@rm -f $$@
	@cp scripts/flat_timing.tcl $$(@D)/flat_timing.tcl
	@export FLAT_FACTS=$$@ FLAT_REPORTS=$$(@D) FLAT_LIBS="$(call own_libs,$(call own_corner,$(1)))" PORT_FACTS=$$(@D)/ports.tsv \
	  FLAT_TILE=$(TILE) FLAT_TOP=$(TOP) FLAT_INSTANCES="$(foreach index,0 1 2 3 4 5 6 7 8 9 10 11,u_tile_$(index))" \
	  FLAT_TILE_NETLIST=$(OWN_TILE_RUN)/layout/final.v FLAT_TOP_NETLIST=$(OWN_TOP_RUN)/layout/final.v \
	  FLAT_TILE_SPEF=$(OWN_TILE_RUN)/parasitics/$(call own_corner,$(1)).spef \
	  FLAT_TOP_SPEF=$(OWN_TOP_RUN)/parasitics/$(call own_corner,$(1)).spef \
	  FLAT_ROOT=$(CURDIR) FLAT_SDC=constraints/$(TOP)$(GRADE_TAG)_$(call own_mode,$(1)).sdc \
	  FLAT_MODE=$(call own_mode,$(1)) FLAT_CORNER=$(call own_corner,$(1)) \
	  FLAT_CHECKS="$(call own_checks,$(1),$(call own_corner,$(1)))" \
	  FLAT_BOUNDARY=1 FLAT_RESETS="$(OWN_RESETS)" FLAT_ENDS="$(OWN_ENDS)" \
	  FLAT_CLOCK=core_clk FLAT_CLOCK_PIN=core_clk FLAT_CHAIN_INPUTS="chain_sum_in* chain_bus_in*"; \
	$$(call own_slot,$(STA) -threads $(OWN_THREADS) flow/handoff/block_ports.tcl > $$(@D)/sta.log 2>&1); \
	if [ ! -f $$@ ] || [ ! -f $$(@D)/ports.tsv ]; then echo "flat timing $(1) failed, see $$(@D)/sta.log"; exit 1; fi
endef
$(foreach session,$(OWN_SESSIONS),$(eval $(call own_session,$(session))))

# SESSIONS WITH THE TILE'S MODEL
# The top as its own sign-off times it: the tiles' Liberty at the session's corner in place of their
# netlists and parasitics. check_views.py compares these sessions with the flat ones at every tile pin.
own_model_facts = $(OWN_DIR)/model/$(1)/facts.tsv
own_view = $(TILE_RELEASE_DIR)/$(TILE)_$(shell echo $(call own_corner,$(1)) | tr A-Z a-z).lib

define own_model_session
$(call own_model_facts,$(1)): $(OWN_TOP_RUN)/layout/final.v scripts/flat_timing.tcl $(OWN_SDCS) \
  $(OWN_TOP_RUN)/parasitics/$(call own_corner,$(1)).spef $(call own_view,$(1)) \
  $(filter %_$(call own_corner,$(1))_nldm_220123.lib,$(OWN_SEQ_LIBS))
	@echo "timing with the tile's model $(1)"
	@mkdir -p $$(@D)
	@rm -f $$@
	@cp scripts/flat_timing.tcl $$(@D)/flat_timing.tcl
	@export FLAT_FACTS=$$@ FLAT_REPORTS=$$(@D) FLAT_LIBS="$(call own_libs,$(call own_corner,$(1)))" \
	  FLAT_TILE=$(TILE) FLAT_TOP=$(TOP) FLAT_INSTANCES="$(foreach index,0 1 2 3 4 5 6 7 8 9 10 11,u_tile_$(index))" \
	  FLAT_TILE_LIBERTY=$(call own_view,$(1)) FLAT_TOP_NETLIST=$(OWN_TOP_RUN)/layout/final.v \
	  FLAT_TOP_SPEF=$(OWN_TOP_RUN)/parasitics/$(call own_corner,$(1)).spef \
	  FLAT_ROOT=$(CURDIR) FLAT_SDC=constraints/$(TOP)$(GRADE_TAG)_$(call own_mode,$(1)).sdc \
	  FLAT_MODE=$(call own_mode,$(1)) FLAT_CORNER=$(call own_corner,$(1)) FLAT_CHECKS= FLAT_BOUNDARY=1 \
	  FLAT_CLOCK=core_clk FLAT_CLOCK_PIN=core_clk FLAT_CHAIN_INPUTS="chain_sum_in* chain_bus_in*"; \
	$$(call own_slot,$(STA) -threads $(OWN_THREADS) $$(@D)/flat_timing.tcl > $$(@D)/sta.log 2>&1); \
	if [ ! -f $$@ ]; then echo "timing with the tile's model $(1) failed, see $$(@D)/sta.log"; exit 1; fi
endef
$(foreach session,$(OWN_SESSIONS),$(eval $(call own_model_session,$(session))))

# CHECKS
signoff-flat: $(foreach session,func_SS shift_SS func_FF shift_FF,$(call own_facts,$(session)))
	$(PYTHON) scripts/flat_timing.py $^ --resets $(OWN_RESETS) --reset-session func:SS --reset-limit $(CORE_PERIOD_PS) \
	  --ends $(firstword $(OWN_ENDS))

signoff-clocks: $(foreach session,$(OWN_SESSIONS),$(call own_facts,$(session)))
	$(PYTHON) scripts/check_clocks.py $^

signoff-views: $(foreach session,$(OWN_SESSIONS),$(call own_facts,$(session)) $(call own_model_facts,$(session)))
	$(PYTHON) scripts/check_views.py $^

signoff-vt:
	$(PYTHON) scripts/check_vt.py --tile $(TILE) --top $(TOP) $(OWN_TILE_RUN)/layout/final.v $(OWN_TOP_RUN)/layout/final.v

# EXCERPTS
# The main paths and figures of the last whole sign-off runs, for runs/excerpts. EXCERPT_LABEL names the
# runs and their commit.
EXCERPT_LABEL ?= the sign-off runs at commit $(shell git rev-parse --short HEAD)
.PHONY: excerpts
excerpts:
	$(PYTHON) scripts/excerpts.py $(OWN_TILE_RUN) --label "$(TILE) in $(EXCERPT_LABEL)" \
	  --out runs/excerpts/$(TILE)$(GRADE_TAG)_paths.txt
	$(PYTHON) scripts/excerpts.py $(OWN_TOP_RUN) --label "$(TOP) in $(EXCERPT_LABEL)" --flat $(OWN_DIR)/flat \
	  --out runs/excerpts/$(TOP)$(GRADE_TAG)_paths.txt
	$(PYTHON) scripts/excerpts.py $(OWN_TILE_RUN) --label "$(TILE) in $(EXCERPT_LABEL)" --survivors \
	  --out runs/excerpts/$(TILE)$(GRADE_TAG)_mutants.txt
	$(PYTHON) scripts/excerpts.py $(OWN_TOP_RUN) --label "$(TOP) in $(EXCERPT_LABEL)" --survivors \
	  --out runs/excerpts/$(TOP)$(GRADE_TAG)_mutants.txt

# TIMING AT THE 1.6 GHZ GRADE'S PERIOD
# The last sign-off runs' routed netlists and SS parasitics, timed with the grade's functional constraints
# in a session of their own, the top with the tile's model as its sign-off times it. The layouts are not
# changed. timing_breakdown.py sorts the failing ends by unit and register group.
BREAKDOWN_DIR := build/breakdown
BREAKDOWN_SLACK_MAX ?= 50

define breakdown_session
$(BREAKDOWN_DIR)/$(1)/ends.tsv: $(2) $(3) $(4) scripts/timing_breakdown.tcl $(filter %_SS_nldm_220123.lib,$(OWN_SEQ_LIBS))
	@echo "timing of $(1) at the grade's period"
	@mkdir -p $$(@D)
	@rm -f $$@
	@export BREAKDOWN_LIBS="$(call own_libs,SS) $(5)" BREAKDOWN_NETLISTS=$(2) BREAKDOWN_TOP=$(1) BREAKDOWN_SPEF=$(3) \
	  BREAKDOWN_ROOT=$(CURDIR) BREAKDOWN_SDC=$(4) BREAKDOWN_OUT=$$(@D) BREAKDOWN_SLACK_MAX=$(BREAKDOWN_SLACK_MAX); \
	$(STA) -threads $(OWN_THREADS) scripts/timing_breakdown.tcl > $$(@D)/sta.log 2>&1 \
	  || { echo "timing of $(1) failed, see $$(@D)/sta.log"; exit 1; }

$(BREAKDOWN_DIR)/$(1).txt: $(BREAKDOWN_DIR)/$(1)/ends.tsv scripts/timing_breakdown.py
	@$(PYTHON) scripts/timing_breakdown.py $(BREAKDOWN_DIR)/$(1) --label "$(1) of the last sign-off run at 625 ps" > $$@.tmp
	@mv $$@.tmp $$@
endef
$(eval $(call breakdown_session,$(TILE),$(OWN_TILE_RUN)/layout/final.v,$(OWN_TILE_RUN)/parasitics/SS.spef,constraints/$(TILE)_g16_func.sdc,))
$(eval $(call breakdown_session,$(TOP),$(OWN_TOP_RUN)/layout/final.v,$(OWN_TOP_RUN)/parasitics/SS.spef,constraints/$(TOP)_g16_func.sdc,$(TILE_RELEASE_DIR)/$(TILE)_ss.lib))

.PHONY: timing-breakdown
timing-breakdown: $(BREAKDOWN_DIR)/$(TILE).txt $(BREAKDOWN_DIR)/$(TOP).txt
	@cat $^
