# OWN CHECKS
# Scan shift through every chain, also with the tile's clock gates closed, the four-state run, the tile's
# chain latency, the queue's unit bench, the M7 reservation, the summed IR drop, the reset domains, the
# spare cells, the benches of the reset changes on earlier RTL, the far start across a core reset, STATUS
# across a take on rtl/ and on release 1.5.1's RTL, the bench's phase sweep and held acknowledge on bad
# inputs, proofs of the tone mutants that the slice cannot see and the equivalence of each level's last
# netlist with its RTL.
# Each prints PASS or FAIL lines with figures and a closing 'N passed, M failed', and fails on a missing
# input.
CHECKS_DIR ?= build/own_checks$(GRADE_TAG)
CHECK_THREADS ?= 4
KIT_MODELS := $(PLATFORM_DIR)/verilog/stdcell
SRAM_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv

include tools/checks.mk

# The coupling check reads the tile's sign-off run, so it runs after both levels' sign-off. A later grade
# shares the RTL of the 1.5 GHz grade, so its own checks are those that read its layouts and netlists.
.PHONY: own-checks check-scan check-scan-gated check-xprop check-xprop-rtl check-xprop-netlist check-chain-latency \
  check-queue check-m7 check-ir check-reset-domains check-spares check-reset-bench check-staging-bench check-far-start \
  check-phase-sweep check-ack-hold check-status-take check-tone-survivors eq-tile eq-top
OWN_LAYOUT_CHECKS := check-scan check-scan-gated check-xprop-netlist check-chain-latency check-m7 check-ir \
  check-reset-domains check-spares eq-tile eq-top check-coupling
OWN_RTL_CHECKS := check-xprop-rtl check-queue check-reset-bench check-staging-bench check-far-start check-status-take \
  check-tone-survivors check-phase-sweep check-ack-hold
own-checks: $(OWN_LAYOUT_CHECKS) $(if $(GRADE),,$(OWN_RTL_CHECKS))

# LAST NETLIST OF EACH LEVEL
# Routing writes final.v. Until it does, the netlist is written from the DEF of the latest stage.
LAST_DEF_STAGES := route grt groute cts scan place
last_def = $(firstword $(foreach stage,$(LAST_DEF_STAGES),$(wildcard build/$(1)/$(stage).def)))
last_netlist = $(or $(wildcard build/$(1)/final.v),$(patsubst build/%.def,$(CHECKS_DIR)/%.v,$(call last_def,$(1))),build/$(1)/final.v)
TILE_LAST_NETLIST = $(call last_netlist,$(notdir $(TILE_RELEASE_DIR)))
TOP_LAST_NETLIST = $(call last_netlist,$(notdir $(TOP_RELEASE_DIR)))

# Only netlists that the checks write themselves are prerequisites; any other missing input is
# reported by the check.
written = $(filter $(CHECKS_DIR)/%,$(1))

# write_netlist DEF, LEFS
define write_netlist
	@mkdir -p $(@D)
	@printf '%s\n' $(foreach lef,$(2),"read_lef $(lef)") "read_def $(1)" "write_verilog $@.tmp" > $(@D)/write_netlist.tcl
	@$(OPENROAD) -threads $(CHECK_THREADS) $(@D)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	  || { echo "FAIL netlist_$(notdir $(@D)) error see $(@D)/write_netlist.log"; exit 1; }
	@mv $@.tmp $@
endef

$(CHECKS_DIR)/$(TILE)/%.v: $(TILE_DIR)/%.def
	$(call write_netlist,$<,$(TECH_LEF) $(CELL_LEFS))

# The macros' LEF files are read, never made, so that a check can't start the flow.
$(CHECKS_DIR)/$(TOP)/%.v: $(TOP_DIR)/%.def
	$(call write_netlist,$<,$(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS))

# SCAN SHIFT
# Both levels are shifted in scan mode, the top with the tile's netlist in every tile. The chain counts
# are the package's.
TILE_SCAN_CHAINS := $(shell sed -n 's/^ *localparam int TILE_SCAN_CHAINS = \([0-9]*\);.*/\1/p' rtl/yushan_pkg.sv)
TOP_SCAN_CHAINS := $(shell echo $$(( $(TILE_SCAN_CHAINS) + 1 )))
SCAN_TILE_NETLIST ?= $(TILE_LAST_NETLIST)
SCAN_TOP_NETLIST ?= $(TOP_LAST_NETLIST)
# Each level's chain list comes from the stage that wrote the netlist: the stitch, or the final views.
chain_list = $(if $(findstring final.v,$(1)),$(dir $(1))scan_chains.txt,$(2))
SCAN_TILE_CHAIN_LIST ?= $(call chain_list,$(SCAN_TILE_NETLIST),$(TILE_REPORTS)/place_scan_chains.txt)
SCAN_TOP_CHAIN_LIST ?= $(call chain_list,$(SCAN_TOP_NETLIST),$(TOP_REPORTS)/scan_chains.txt)
scan_liberty = $(foreach lib,$(LIBS_SS),--liberty $(lib))

check-scan: $(call written,$(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST))
	@status=0; \
	$(PYTHON) scripts/scan_shift.py --top $(TILE) --chains $(TILE_SCAN_CHAINS) --netlist $(SCAN_TILE_NETLIST) \
	  --chain-list $(SCAN_TILE_CHAIN_LIST) $(scan_liberty) --threads $(CHECK_THREADS) --work $(CHECKS_DIR)/scan \
	  || status=1; \
	$(PYTHON) scripts/scan_shift.py --top $(TOP) --chains $(TOP_SCAN_CHAINS) --netlist $(SCAN_TOP_NETLIST) \
	  --netlist $(SCAN_TILE_NETLIST) $(foreach model,$(SRAM_MODELS),--model $(model)) \
	  --chain-list $(SCAN_TOP_CHAIN_LIST) $(scan_liberty) --threads $(CHECK_THREADS) --work $(CHECKS_DIR)/scan \
	  || status=1; \
	exit $$status

# SCAN SHIFT WITH THE CLOCK GATES CLOSED
# The tile's chains again with every clock gate's functional enable held at 0, so that a gate whose test
# enable does not follow scan_en stops its flops and breaks the shift.
check-scan-gated: $(call written,$(SCAN_TILE_NETLIST))
	@$(PYTHON) scripts/scan_shift.py --top $(TILE) --chains $(TILE_SCAN_CHAINS) --netlist $(SCAN_TILE_NETLIST) \
	  --chain-list $(SCAN_TILE_CHAIN_LIST) $(scan_liberty) --threads $(CHECK_THREADS) --work $(CHECKS_DIR)/scan \
	  --gates-closed

# TONE MUTANTS THAT THE SLICE CANNOT SEE
# Proofs on a copy of the tone that four mutants of the tile's draw change nothing that the lane or the
# top reads, under the beat sequences that the top sends.
check-tone-survivors:
	@$(PYTHON) scripts/check_tone_survivors.py --work $(CHECKS_DIR)/tone_survivors --jobs $(CHECK_THREADS)

# FOUR-STATE RUN
# The top's RTL, then its last netlist with the tiles' inside, from X with only the resets to clear it.
# The kit's cell models come in one threshold only, so the others get renamed copies in the build folder.
XPROP_DIR ?= $(CHECKS_DIR)/xprop
XPROP_BENCH := scripts/xprop_bench.sv
XPROP_RTL ?= $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_JSON))
XPROP_RTL_CELLS ?= $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
XPROP_KIT_FILES := $(wildcard $(KIT_MODELS)/asap7sc7p5t_*_RVT_*.v) $(KIT_MODELS)/empty.v
XPROP_CELLS := $(foreach vt,L SL,$(foreach file,$(XPROP_KIT_FILES),$(XPROP_DIR)/cells/$(vt)_$(notdir $(file))))

# xprop_run NAME, FILES
define xprop_run
	@mkdir -p $(XPROP_DIR)
	@printf '%s\n' $(2) > $(XPROP_DIR)/$(1).f
	@status=0; $(call run_xprop,$(XPROP_DIR)/$(1).f,$(XPROP_DIR)/cache) > $(XPROP_DIR)/$(1).log 2>&1 || status=$$?; \
	{ grep -E "^(PASS|FAIL|INFO) " $(XPROP_DIR)/$(1).log || true; } | sed 's/^\(PASS\|FAIL\|INFO\) xprop_/\1 xprop_$(1)_/'; \
	if ! grep -qE "^[0-9]+ passed, [0-9]+ failed$$" $(XPROP_DIR)/$(1).log; then \
	  echo "FAIL xprop_$(1) error the run stopped early, see $(XPROP_DIR)/$(1).log"; echo "0 passed, 1 failed"; exit 1; fi; \
	grep -E "^[0-9]+ passed, [0-9]+ failed$$" $(XPROP_DIR)/$(1).log | tail -1; \
	exit $$status
endef

check-xprop: check-xprop-rtl check-xprop-netlist

check-xprop-rtl:
	$(call xprop_run,rtl,$(XPROP_RTL) $(SRAM_MODELS) "$(call xprop_library,$(XPROP_RTL_CELLS))" $(XPROP_BENCH))

$(XPROP_DIR)/cells/L_%.v: $(KIT_MODELS)/%.v
	@mkdir -p $(@D)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(XPROP_DIR)/cells/SL_%.v: $(KIT_MODELS)/%.v
	@mkdir -p $(@D)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

check-xprop-netlist: $(call written,$(TOP_LAST_NETLIST) $(TILE_LAST_NETLIST)) $(XPROP_CELLS)
	$(call xprop_run,netlist,$(TOP_LAST_NETLIST) $(TILE_LAST_NETLIST) $(SRAM_MODELS) \
	  $(foreach file,$(XPROP_KIT_FILES) $(XPROP_CELLS),"$(call xprop_library,$(file))") rtl/yushan_pkg.sv $(XPROP_BENCH))

# CHAIN LATENCY
# The tile's last netlist alone, at every strap, from its west chain ports to its east ones. A test case
# in CHAIN_LATENCY_CASE may define CHAIN_TILE and put its own module in the tile's place.
CHAIN_LATENCY_DIR ?= build/chain_latency$(GRADE_TAG)
CHAIN_LATENCY_NETLIST ?= $(TILE_LAST_NETLIST)
CHAIN_LATENCY_CASE ?=
CHAIN_LATENCY_BENCH := tb/chain_latency_tb.sv
CHAIN_LATENCY_CELLS := $(foreach vt,L SL,$(foreach file,$(XPROP_KIT_FILES),$(CHAIN_LATENCY_DIR)/cells/$(vt)_$(notdir $(file))))
CHAIN_LATENCY_LOG := $(CHAIN_LATENCY_DIR)/run.log

$(CHAIN_LATENCY_DIR)/cells/L_%.v: $(KIT_MODELS)/%.v
	@mkdir -p $(@D)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(CHAIN_LATENCY_DIR)/cells/SL_%.v: $(KIT_MODELS)/%.v
	@mkdir -p $(@D)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

check-chain-latency: $(call written,$(CHAIN_LATENCY_NETLIST)) $(CHAIN_LATENCY_CELLS)
	@mkdir -p $(CHAIN_LATENCY_DIR)
	@printf '%s\n' $(CHAIN_LATENCY_NETLIST) \
	  $(foreach file,$(XPROP_KIT_FILES) $(CHAIN_LATENCY_CELLS),"$(call xprop_library,$(file))") \
	  rtl/yushan_pkg.sv $(CHAIN_LATENCY_CASE) $(CHAIN_LATENCY_BENCH) > $(CHAIN_LATENCY_DIR)/run.f
	@status=0; \
	$(call run_gate_bench,$(CHAIN_LATENCY_DIR)/run.f,chain_latency_tb,$(CHAIN_LATENCY_DIR)/cache) \
	  > $(CHAIN_LATENCY_LOG) 2>&1 || status=$$?; \
	{ grep -E "^(PASS|FAIL|INFO) " $(CHAIN_LATENCY_LOG) || true; }; \
	if ! grep -qE "^[0-9]+ passed, [0-9]+ failed$$" $(CHAIN_LATENCY_LOG); then \
	  echo "FAIL chain_run error the run stopped early, see $(CHAIN_LATENCY_LOG)"; echo "0 passed, 1 failed"; exit 1; fi; \
	grep -E "^[0-9]+ passed, [0-9]+ failed$$" $(CHAIN_LATENCY_LOG) | tail -1; \
	exit $$status

# SEGMENT QUEUE
# The queue's RTL alone, with a push at every cycle around a take from a full queue. QUEUE_PATCH names a
# patch that is applied to a copy of rtl/ in the build folder, and the bench then runs on the copy.
QUEUE_DIR ?= $(CHECKS_DIR)/queue
QUEUE_PATCH ?=
QUEUE_THREADS := 1
QUEUE_BENCH := tb/queue_unit_tb.sv
QUEUE_CELLS := $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
QUEUE_SOURCE := $(if $(QUEUE_PATCH),$(QUEUE_DIR)/patched/rtl,rtl)
QUEUE_RTL := $(foreach file,yushan_pkg yushan_clock_gate sram_segment_queue yushan_queue,$(QUEUE_SOURCE)/$(file).sv)
QUEUE_LOG := $(QUEUE_DIR)/run.log

check-queue:
	@mkdir -p $(QUEUE_DIR)
	@rm -rf $(QUEUE_DIR)/patched
	@if [ -n "$(QUEUE_PATCH)" ]; then \
	  mkdir -p $(QUEUE_DIR)/patched && cp -r rtl $(QUEUE_DIR)/patched/ && \
	  patch -p1 -d $(QUEUE_DIR)/patched < "$(QUEUE_PATCH)" > $(QUEUE_DIR)/patch.log 2>&1 \
	  || { echo "FAIL queue_patch error $(QUEUE_PATCH) did not apply, see $(QUEUE_DIR)/patch.log"; \
	       echo "0 passed, 1 failed"; exit 1; }; \
	  echo "INFO queue_patch applied $(QUEUE_PATCH) to a copy of rtl/ in $(QUEUE_SOURCE)"; fi
	@printf '%s\n' $(QUEUE_RTL) tb/models/fakeram_256x128.sv "$(call xprop_library,$(QUEUE_CELLS))" \
	  $(QUEUE_BENCH) > $(QUEUE_DIR)/run.f
	@status=0; \
	$(call run_rtl_bench,$(QUEUE_DIR)/run.f,queue_unit_tb,$(QUEUE_DIR)/cache,$(QUEUE_THREADS)) \
	  > $(QUEUE_LOG) 2>&1 || status=$$?; \
	{ grep -E "^(PASS|FAIL|INFO) " $(QUEUE_LOG) || true; }; \
	if ! grep -qE "^[0-9]+ passed, [0-9]+ failed$$" $(QUEUE_LOG); then \
	  echo "FAIL queue_run error the run stopped early, see $(QUEUE_LOG)"; echo "0 passed, 1 failed"; exit 1; fi; \
	grep -E "^[0-9]+ passed, [0-9]+ failed$$" $(QUEUE_LOG) | tail -1; \
	exit $$status

# M7 RESERVATION
# The top's final DEF, and its GDS; M7_GDS=none leaves the GDS out before one exists.
M7_DEF ?= $(TOP_RELEASE_DIR)/final.def
M7_GDS ?= $(TOP_RELEASE_DIR)/final.gds

check-m7:
	@$(PYTHON) scripts/check_m7_tracks.py --def $(M7_DEF) --gds $(M7_GDS) --lef $(TECH_LEF)

# SUMMED IR DROP
check-ir:
	@$(PYTHON) scripts/check_ir_sum.py --tile-report build/signoff/$(TILE)$(GRADE_TAG)/report.json \
	  --top-report build/signoff/$(TOP)$(GRADE_TAG)/report.json --tile-limits signoff/$(TILE)$(GRADE_TAG).limits.toml \
	  --top-limits signoff/$(TOP)$(GRADE_TAG).limits.toml

# RESET DOMAINS
# Each level's last netlist in the functional mode. Release 1.1's routed top is the check's bad input: it
# must fail there, on the ready synchronizers and the outputs that its resets gated. A later grade's run
# leaves the bad input to the 1.5 GHz grade's, since its build holds no release 1.1 top.
RESET_DOMAIN_ARGS := --clock core_clk reg_clk --reset core_rst_n=core_clk reg_rst_n=reg_clk \
  --macro $(TILE) $(TOP_SRAMS) --hold test_mode=0 scan_en=0
RESET_DOMAIN_BAD ?= $(if $(GRADE),,$(TOP_DIR)/final.v)

check-reset-domains: $(call written,$(TILE_LAST_NETLIST) $(TOP_LAST_NETLIST))
	@status=0; \
	$(PYTHON) scripts/check_reset_domains.py --netlist $(TILE_LAST_NETLIST) --top $(TILE) --liberty $(LIBS_SS) \
	  --clock core_clk --reset core_rst_n=core_clk --hold test_mode=0 scan_en=0 | sed 's/^\(PASS\|FAIL\) /\1 $(TILE)_/' || status=1; \
	$(PYTHON) scripts/check_reset_domains.py --netlist $(TOP_LAST_NETLIST) --top $(TOP) --liberty $(LIBS_SS) \
	  $(TOP_MACRO_LIBS) $(RESET_DOMAIN_ARGS) | sed 's/^\(PASS\|FAIL\) /\1 $(TOP)_/' || status=1; \
	if [ -z "$(RESET_DOMAIN_BAD)" ]; then \
	  echo "INFO reset_domains_bad_input not run in this grade's build; the 1.5 GHz grade's run judges release 1.1's top"; \
	elif $(PYTHON) scripts/check_reset_domains.py --netlist $(RESET_DOMAIN_BAD) --top $(TOP) --liberty $(LIBS_SS) \
	  $(TOP_MACRO_LIBS) $(RESET_DOMAIN_ARGS) > $(CHECKS_DIR)/reset_domains_1_1.log 2>&1; then \
	  echo "FAIL reset_domains_bad_input passes on $(RESET_DOMAIN_BAD), see $(CHECKS_DIR)/reset_domains_1_1.log"; status=1; \
	elif grep -q "^FAIL r1_foreign_clear" $(CHECKS_DIR)/reset_domains_1_1.log && grep -q "^FAIL r2_assertion_reach" $(CHECKS_DIR)/reset_domains_1_1.log; then \
	  echo "PASS reset_domains_bad_input fails on release 1.1's routed top ($(RESET_DOMAIN_BAD)), on R1 and R2"; \
	else echo "FAIL reset_domains_bad_input failed on $(RESET_DOMAIN_BAD) for another reason, see $(CHECKS_DIR)/reset_domains_1_1.log"; status=1; fi; \
	exit $$status

# RESET OUTPUTS ON THE 1.1 RTL
# The bench checks that dac_valid, dac_sample, reg_ack and reg_rdata change only on an edge of their own
# clock. Run on release 1.1's RTL it must fail, since the synchronized resets gated dac_valid and reg_ack
# there.
RESET_BENCH_DIR ?= $(CHECKS_DIR)/reset_bench
RESET_BENCH_TEST ?= reset_traffic
RESET_BENCH_RTL ?= $(call release_rtl,$(SRC_1_1),$(ADDED_SINCE_1_1),$(TOP_RTL) rtl/$(TILE).sv)
RESET_BENCH_LOG := $(RESET_BENCH_DIR)/run.log

check-reset-bench: $(SRC_1_1)/applied
	@mkdir -p $(RESET_BENCH_DIR)
	@printf '%s\n' $(RESET_BENCH_RTL) $(SRAM_MODELS) "$(call xprop_library,$(QUEUE_CELLS))" tb/yushan_tb.sv \
	  > $(RESET_BENCH_DIR)/run.f
	@status=0; \
	$(call run_rtl_bench,$(RESET_BENCH_DIR)/run.f,yushan_tb,$(RESET_BENCH_DIR)/cache,$(CHECK_THREADS)) +test=$(RESET_BENCH_TEST) \
	  > $(RESET_BENCH_LOG) 2>&1 || status=$$?; \
	if ! grep -q "^\[[0-9]*\] run $(RESET_BENCH_TEST)" $(RESET_BENCH_LOG); then \
	  echo "FAIL reset_bench_bad_input error the bench did not start, see $(RESET_BENCH_LOG)"; echo "0 passed, 1 failed"; exit 1; \
	elif [ $$status -ne 0 ] && grep -qE "ERROR (dac_valid|reg_ack) changed at .* after the latest rising edge" $(RESET_BENCH_LOG); then \
	  echo "PASS reset_bench_bad_input $$(grep -cE 'ERROR (dac_valid|dac_sample|reg_ack|reg_rdata) changed at' $(RESET_BENCH_LOG)) changes away from a clock edge on release 1.1's RTL, test $(RESET_BENCH_TEST)"; \
	  echo "1 passed, 0 failed"; \
	else echo "FAIL reset_bench_bad_input the bench did not fail on release 1.1's RTL as it should, see $(RESET_BENCH_LOG)"; \
	  echo "0 passed, 1 failed"; exit 1; fi

# STAGING REGISTERS ON THE 1.2 RTL
# The reset_sweep run pushes and writes the table across each reset, and checks the queue, the table and
# the staging registers afterwards. Release 1.2's RTL cleared the staging registers on a core reset, so the
# push that the port sent again carried an all-zero segment, whose start sample 0 lies in the past and makes
# it late, and the table write put a zero word at index 0. The bench must fail there on one of the two.
# Every error is reported, so that both can be counted.
STAGING_BENCH_DIR ?= $(CHECKS_DIR)/staging_bench
STAGING_BENCH_TEST ?= reset_sweep
STAGING_BENCH_RTL ?= $(call release_rtl,$(SRC_1_2),$(ADDED_SINCE_1_2),$(TOP_RTL) rtl/$(TILE).sv)
STAGING_BENCH_LOG := $(STAGING_BENCH_DIR)/run.log
STAGING_PUSH_ERROR := ERROR SEG_PUSH across .*: LATE_COUNT [0-9]+, a late segment was pushed
STAGING_GAIN_ERROR := ERROR GAIN_WRITE across .*: word 0x00 reads 0x0{16},

check-staging-bench: $(SRC_1_2)/applied
	@mkdir -p $(STAGING_BENCH_DIR)
	@printf '%s\n' $(STAGING_BENCH_RTL) $(SRAM_MODELS) "$(call xprop_library,$(QUEUE_CELLS))" tb/yushan_tb.sv \
	  > $(STAGING_BENCH_DIR)/run.f
	@status=0; \
	$(call run_rtl_bench,$(STAGING_BENCH_DIR)/run.f,yushan_tb,$(STAGING_BENCH_DIR)/cache,$(CHECK_THREADS)) \
	  +test=$(STAGING_BENCH_TEST) +reports=1000000 > $(STAGING_BENCH_LOG) 2>&1 || status=$$?; \
	pushes=$$(grep -cE "$(STAGING_PUSH_ERROR)" $(STAGING_BENCH_LOG) || true); \
	zeros=$$(grep -cE "$(STAGING_GAIN_ERROR)" $(STAGING_BENCH_LOG) || true); \
	if ! grep -q "^\[[0-9]*\] run $(STAGING_BENCH_TEST)" $(STAGING_BENCH_LOG); then \
	  echo "FAIL staging_bench_bad_input error the bench did not start, see $(STAGING_BENCH_LOG)"; echo "0 passed, 1 failed"; exit 1; \
	elif [ $$status -ne 0 ] && [ $$((pushes + zeros)) -gt 0 ]; then \
	  echo "PASS staging_bench_bad_input on release 1.2's RTL, test $(STAGING_BENCH_TEST): $$pushes pushes across a reset left a late segment in place of the written one, word 0 read as zero after $$zeros table writes"; \
	  echo "1 passed, 0 failed"; \
	else echo "FAIL staging_bench_bad_input the bench did not fail on release 1.2's RTL for its cleared staging registers, see $(STAGING_BENCH_LOG)"; \
	  echo "0 passed, 1 failed"; exit 1; fi

# PHASE SWEEP AT 625 PS
# The reset_phases sweeps must reach past the register access at both grades' core_clk. Written with release
# 1.5's count of 72 offsets and run at 625 ps, the case must fail the bench's own check of the sweep's reach,
# since its offsets end at 38.9 ns and the read before the first sweep takes 40 ns.
PHASE_SWEEP_DIR ?= $(CHECKS_DIR)/phase_sweep
PHASE_SWEEP_POINTS := 72
PHASE_SWEEP_PERIOD_NS := 0.625
PHASE_SWEEP_TIMEOUT_S ?= 900
PHASE_SWEEP_LOG := $(PHASE_SWEEP_DIR)/run.log

check-phase-sweep:
	@mkdir -p $(PHASE_SWEEP_DIR)/cases
	@$(PYTHON) tests/make_cases.py reset_phases --out $(PHASE_SWEEP_DIR)/cases --phase-points $(PHASE_SWEEP_POINTS) \
	  > $(PHASE_SWEEP_DIR)/make_cases.log 2>&1 \
	  || { echo "FAIL phase_sweep_bad_input error the case was not written, see $(PHASE_SWEEP_DIR)/make_cases.log"; \
	  echo "0 passed, 1 failed"; exit 1; }
	@printf '%s\n' $(TOP_RTL) rtl/$(TILE).sv $(SRAM_MODELS) "$(call xprop_library,$(QUEUE_CELLS))" tb/yushan_tb.sv \
	  > $(PHASE_SWEEP_DIR)/run.f
	@status=0; \
	timeout $(PHASE_SWEEP_TIMEOUT_S) $(call run_rtl_bench,$(PHASE_SWEEP_DIR)/run.f,yushan_tb,$(PHASE_SWEEP_DIR)/cache,$(CHECK_THREADS)) \
	  +test=reset_phases +cases=$(PHASE_SWEEP_DIR)/cases +period_ns=$(PHASE_SWEEP_PERIOD_NS) +reports=1000000 \
	  > $(PHASE_SWEEP_LOG) 2>&1 || status=$$?; \
	if ! grep -q "^\[[0-9]*\] run reset_phases: core_clk $(PHASE_SWEEP_PERIOD_NS)" $(PHASE_SWEEP_LOG); then \
	  echo "FAIL phase_sweep_bad_input error the bench did not start at $(PHASE_SWEEP_PERIOD_NS) ns, see $(PHASE_SWEEP_LOG)"; \
	  echo "0 passed, 1 failed"; exit 1; \
	elif [ $$status -eq 124 ]; then \
	  echo "FAIL phase_sweep_bad_input error timed out after $(PHASE_SWEEP_TIMEOUT_S) s, see $(PHASE_SWEEP_LOG)"; \
	  echo "0 passed, 1 failed"; exit 1; \
	elif [ $$status -ne 0 ] && grep -qE "ERROR reset [0-9] offsets end before the access does" $(PHASE_SWEEP_LOG); then \
	  echo "PASS phase_sweep_bad_input $(PHASE_SWEEP_POINTS) offsets at $(PHASE_SWEEP_PERIOD_NS) ns fail the sweep's reach: $$(grep -m1 -oE "reset 1 at [0-9]+ offsets up to [0-9.]+ ns after a request \(access [0-9]+ core_clk cycles\)" $(PHASE_SWEEP_LOG))"; \
	  echo "1 passed, 0 failed"; \
	else echo "FAIL phase_sweep_bad_input the bench did not fail the sweep's reach with $(PHASE_SWEEP_POINTS) offsets, see $(PHASE_SWEEP_LOG)"; \
	  echo "0 passed, 1 failed"; exit 1; fi

# ACKNOWLEDGE HELD FOR TWO CYCLES
# The bench lets reg_ack take any value at the first two reg_clk edges of a register reset. Everywhere else
# an acknowledge of two cycles must still fail: a copy of rtl/ whose register port holds each acknowledge
# for a second cycle runs the registers case, which has no register reset after its first.
ACK_HOLD_DIR ?= $(CHECKS_DIR)/ack_hold
ACK_HOLD_PATCH := tests/cases/ack_hold/reg_port_ack_hold.patch
ACK_HOLD_TEST := registers
ACK_HOLD_TIMEOUT_S ?= 900
ACK_HOLD_LOG := $(ACK_HOLD_DIR)/run.log

check-ack-hold:
	@rm -rf $(ACK_HOLD_DIR)/rtl && mkdir -p $(ACK_HOLD_DIR) && cp -r rtl $(ACK_HOLD_DIR)/
	@patch -s -E -p1 -d $(ACK_HOLD_DIR) < $(ACK_HOLD_PATCH) \
	  || { echo "FAIL ack_hold_bad_input error $(ACK_HOLD_PATCH) does not apply to rtl/"; echo "0 passed, 1 failed"; exit 1; }
	@printf '%s\n' $(patsubst rtl/%,$(ACK_HOLD_DIR)/rtl/%,$(TOP_RTL) rtl/$(TILE).sv) $(SRAM_MODELS) \
	  "$(call xprop_library,$(QUEUE_CELLS))" tb/yushan_tb.sv > $(ACK_HOLD_DIR)/run.f
	@status=0; \
	timeout $(ACK_HOLD_TIMEOUT_S) $(call run_rtl_bench,$(ACK_HOLD_DIR)/run.f,yushan_tb,$(ACK_HOLD_DIR)/cache,$(CHECK_THREADS)) \
	  +test=$(ACK_HOLD_TEST) +reports=1000000 > $(ACK_HOLD_LOG) 2>&1 || status=$$?; \
	held=$$(grep -c "ERROR reg_ack high for two cycles" $(ACK_HOLD_LOG) || true); \
	if ! grep -q "^\[[0-9]*\] run $(ACK_HOLD_TEST)" $(ACK_HOLD_LOG); then \
	  echo "FAIL ack_hold_bad_input error the bench did not start, see $(ACK_HOLD_LOG)"; echo "0 passed, 1 failed"; exit 1; \
	elif [ $$status -eq 124 ]; then \
	  echo "FAIL ack_hold_bad_input error timed out after $(ACK_HOLD_TIMEOUT_S) s, see $(ACK_HOLD_LOG)"; echo "0 passed, 1 failed"; exit 1; \
	elif [ $$status -ne 0 ] && [ $$held -gt 0 ]; then \
	  echo "PASS ack_hold_bad_input $$held acknowledges of two cycles caught on a port that holds reg_ack, test $(ACK_HOLD_TEST), first at $$(grep -m1 -oE "^\[[0-9]+\] ERROR reg_ack high for two cycles" $(ACK_HOLD_LOG) | grep -oE "[0-9]+" | head -1) ps"; \
	  echo "1 passed, 0 failed"; \
	else echo "FAIL ack_hold_bad_input the bench did not catch an acknowledge of two cycles, see $(ACK_HOLD_LOG)"; \
	  echo "0 passed, 1 failed"; exit 1; fi

# BENCH AT AN EXACT CLOCK RATIO
# The bench keeps time to 1 ps, so a core_clk of 0.625 ns runs at 626 ps and drifts 8 ps a reg_clk cycle
# against reg_clk. Here a copy of the bench with a precision of 100 fs runs the cases whose phase coverage
# rests on that drift, queue_race and reset_sweep, at both grades' periods; at exactly 625 ps the two
# clocks lock 8 to 1. It records the bench's coverage lines and is not a pass or fail check (design
# review, rows Z10 to Z12).
EXACT_PERIOD_DIR ?= $(CHECKS_DIR)/exact_period
EXACT_PERIOD_TESTS := queue_race reset_sweep
EXACT_PERIOD_PERIODS := 0.625 0.666667

.PHONY: bench-exact-period
bench-exact-period:
	@mkdir -p $(EXACT_PERIOD_DIR)
	@sed 's/^  timeprecision 1ps;$$/  timeprecision 100fs;/' tb/yushan_tb.sv > $(EXACT_PERIOD_DIR)/yushan_tb.sv
	@grep -q "^  timeprecision 100fs;$$" $(EXACT_PERIOD_DIR)/yushan_tb.sv \
	  || { echo "the bench's time precision line was not found"; exit 1; }
	@printf '%s\n' $(TOP_RTL) rtl/$(TILE).sv $(SRAM_MODELS) "$(call xprop_library,$(QUEUE_CELLS))" \
	  $(EXACT_PERIOD_DIR)/yushan_tb.sv > $(EXACT_PERIOD_DIR)/run.f
	@for period in $(EXACT_PERIOD_PERIODS); do for test in $(EXACT_PERIOD_TESTS); do \
	  log=$(EXACT_PERIOD_DIR)/$$test.$$period.log; \
	  $(call run_rtl_bench,$(EXACT_PERIOD_DIR)/run.f,yushan_tb,$(EXACT_PERIOD_DIR)/cache,$(CHECK_THREADS)) \
	    +test=$$test +period_ns=$$period > $$log 2>&1 || true; \
	  echo "$$test at $$period ns: $$(grep -m1 -oE "race: [0-9]+ points, [0-9]+ of [0-9]+ leads not hit|[0-9]+ staging points; core resets fell in [0-9]+ of [0-9]+ core_clk phases" $$log || echo "no coverage line"); $$(grep -m1 -E "^BENCH (PASS|FAIL)" $$log || echo "no verdict"), see $$log"; \
	done; done

# FAR START ACROSS A CORE RESET
# The far_start run pushes across a core reset, so that the port sends the push again with a start far
# ahead of the restarted count. The segment waits at the head of the queue with later pushes behind it,
# and a second core reset after its reg_ack empties the queue. The case has a folder of its own, since
# the sign-off bench reads every case in tests/cases. The run must pass on rtl/ and fail on release 1.2's
# RTL, whose cleared staging registers push a late zero segment, so that the later pushes start on their
# own and the output leaves the model's.
FAR_START_DIR ?= $(CHECKS_DIR)/far_start
FAR_START_TEST := far_start
FAR_START_CASES := tests/cases/far_start
FAR_START_TIMEOUT_S ?= 900
FAR_START_RTL ?= $(TOP_RTL) rtl/$(TILE).sv
FAR_START_BAD_RTL ?= $(call release_rtl,$(SRC_1_2),$(ADDED_SINCE_1_2),$(TOP_RTL) rtl/$(TILE).sv)
FAR_START_LOG := $(FAR_START_DIR)/run.log
FAR_START_BAD_LOG := $(FAR_START_DIR)/release_1_2.log
FAR_START_MISMATCH := ERROR epoch [0-9]+ sample [0-9]+: got
FAR_START_CLEARED := ERROR SEG_PUSH across .*: staging register 0x000[89ab] reads 0x0{8},

# far_start_run FILE_LIST, CACHE, LOG
far_start_run = timeout $(FAR_START_TIMEOUT_S) $(call run_rtl_bench,$(1),yushan_tb,$(2),$(CHECK_THREADS)) \
  +test=$(FAR_START_TEST) +cases=$(FAR_START_CASES) +reports=1000000 > $(3) 2>&1

check-far-start: $(SRC_1_2)/applied
	@mkdir -p $(FAR_START_DIR)
	@printf '%s\n' $(FAR_START_RTL) $(SRAM_MODELS) "$(call xprop_library,$(QUEUE_CELLS))" tb/yushan_tb.sv \
	  > $(FAR_START_DIR)/run.f
	@printf '%s\n' $(FAR_START_BAD_RTL) $(SRAM_MODELS) "$(call xprop_library,$(QUEUE_CELLS))" tb/yushan_tb.sv \
	  > $(FAR_START_DIR)/release_1_2.f
	@for file in $(FAR_START_CASES)/$(FAR_START_TEST).program.hex $(FAR_START_CASES)/$(FAR_START_TEST).samples.hex; do \
	  if [ ! -f $$file ]; then echo "FAIL far_start error $$file is missing"; echo "0 passed, 2 failed"; exit 1; fi; \
	done
	@passed=0; failed=0; \
	status=0; $(call far_start_run,$(FAR_START_DIR)/run.f,$(FAR_START_DIR)/cache,$(FAR_START_LOG)) || status=$$?; \
	summary=$$(grep -oE "[0-9]+ exact samples compared, [0-9]+ mismatched, [0-9]+ register accesses" $(FAR_START_LOG) || true); \
	if ! grep -q "^\[[0-9]*\] run $(FAR_START_TEST)" $(FAR_START_LOG); then \
	  echo "FAIL far_start error the bench did not start, see $(FAR_START_LOG)"; failed=$$((failed + 1)); \
	elif [ $$status -eq 124 ]; then \
	  echo "FAIL far_start error timed out after $(FAR_START_TIMEOUT_S) s, see $(FAR_START_LOG)"; failed=$$((failed + 1)); \
	elif [ $$status -eq 0 ] && grep -q "^BENCH PASS$$" $(FAR_START_LOG); then \
	  echo "PASS far_start on release 1.3's RTL (rtl/), test $(FAR_START_TEST): $$summary"; passed=$$((passed + 1)); \
	else \
	  echo "FAIL far_start on release 1.3's RTL (rtl/), test $(FAR_START_TEST): $$(grep -m1 "^BENCH FAIL" $(FAR_START_LOG) \
	    || echo "the bench stopped early"), first $$(grep -m1 -oE "ERROR .*" $(FAR_START_LOG) || echo "error not reported"), see $(FAR_START_LOG)"; \
	  failed=$$((failed + 1)); \
	fi; \
	status=0; $(call far_start_run,$(FAR_START_DIR)/release_1_2.f,$(FAR_START_DIR)/cache_1_2,$(FAR_START_BAD_LOG)) || status=$$?; \
	mismatches=$$(grep -cE "$(FAR_START_MISMATCH)" $(FAR_START_BAD_LOG) || true); \
	cleared=$$(grep -cE "$(FAR_START_CLEARED)" $(FAR_START_BAD_LOG) || true); \
	if ! grep -q "^\[[0-9]*\] run $(FAR_START_TEST)" $(FAR_START_BAD_LOG); then \
	  echo "FAIL far_start_bad_input error the bench did not start, see $(FAR_START_BAD_LOG)"; failed=$$((failed + 1)); \
	elif [ $$status -eq 124 ]; then \
	  echo "FAIL far_start_bad_input error timed out after $(FAR_START_TIMEOUT_S) s, see $(FAR_START_BAD_LOG)"; failed=$$((failed + 1)); \
	elif [ $$status -ne 0 ] && grep -q "^BENCH FAIL $(FAR_START_TEST): " $(FAR_START_BAD_LOG) \
	  && [ $$mismatches -gt 0 ] && [ $$cleared -gt 0 ]; then \
	  echo "PASS far_start_bad_input on release 1.2's RTL, test $(FAR_START_TEST): $$cleared SEG_WORD reads of 0 after the pushes' core resets, $$mismatches samples off the model, first $$(grep -m1 -oE "epoch [0-9]+ sample [0-9]+: got -?[0-9]+, expected -?[0-9]+" $(FAR_START_BAD_LOG))"; \
	  passed=$$((passed + 1)); \
	else echo "FAIL far_start_bad_input the bench did not fail on release 1.2's RTL for its cleared staging registers, see $(FAR_START_BAD_LOG)"; \
	  failed=$$((failed + 1)); fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# STATUS ACROSS A TAKE
# The status_take run reads STATUS once around each take of a segment that waited at the head of the
# queue, alone or in the A slot of the last APPLY, and requires every read to show the segment. Here the
# bench runs with a probe of the register file's execute step bound in, so that each run shows in which
# cycles around the take its reads were carried out; without it the bench shows only the reach that the
# request and reg_ack give. At each grade's core period the run must pass on rtl/, and fail on release
# 1.5.1's RTL, whose staging busy rose after the take had lowered the queue level, with reads that show no
# segment and no error of another kind. The case has a folder of its own, since the sign-off bench takes
# at most 12 runs, which its list already has.
STATUS_TAKE_DIR ?= $(CHECKS_DIR)/status_take
STATUS_TAKE_TEST := status_take
STATUS_TAKE_CASES := tests/cases/status_take
STATUS_TAKE_PERIODS := 0.666667 0.625
STATUS_TAKE_TIMEOUT_S ?= 900
STATUS_TAKE_PROBE := tb/execute_probe.sv
STATUS_TAKE_RTL ?= $(TOP_RTL) rtl/$(TILE).sv
STATUS_TAKE_BAD_RTL ?= $(call release_rtl,$(SRC_1_5_1),$(ADDED_SINCE_1_5_1),$(TOP_RTL) rtl/$(TILE).sv)
STATUS_TAKE_EMPTY := ERROR STATUS across a .* shows no segment queued or staged$$
STATUS_TAKE_COVERED := status take, [a-zA-Z ]+: reads executed from T[-+][0-9]+ to T[-+][0-9]+ \([0-9]+ beyond [0-9]+ cycles\), 0 of

# status_take_run FILE_LIST, CACHE, PERIOD, LOG
status_take_run = timeout $(STATUS_TAKE_TIMEOUT_S) $(call run_rtl_bench,$(1),yushan_tb,$(2),$(CHECK_THREADS)) \
  +test=$(STATUS_TAKE_TEST) +cases=$(STATUS_TAKE_CASES) +period_ns=$(3) +reports=1000000 > $(4) 2>&1

.PHONY: check-status-take
check-status-take: $(SRC_1_5_1)/applied
	@mkdir -p $(STATUS_TAKE_DIR)
	@printf '%s\n' $(STATUS_TAKE_RTL) $(SRAM_MODELS) "$(call xprop_library,$(QUEUE_CELLS))" tb/yushan_tb.sv \
	  $(STATUS_TAKE_PROBE) > $(STATUS_TAKE_DIR)/run.f
	@printf '%s\n' $(STATUS_TAKE_BAD_RTL) $(SRAM_MODELS) "$(call xprop_library,$(QUEUE_CELLS))" tb/yushan_tb.sv \
	  $(STATUS_TAKE_PROBE) > $(STATUS_TAKE_DIR)/release_1_5_1.f
	@for file in $(STATUS_TAKE_CASES)/$(STATUS_TAKE_TEST).program.hex $(STATUS_TAKE_CASES)/$(STATUS_TAKE_TEST).samples.hex \
	  $(STATUS_TAKE_PROBE); do \
	  if [ ! -f $$file ]; then echo "FAIL status_take error $$file is missing"; echo "0 passed, 4 failed"; exit 1; fi; \
	done
	@passed=0; failed=0; \
	for period in $(STATUS_TAKE_PERIODS); do \
	  log=$(STATUS_TAKE_DIR)/rtl.$$period.log; \
	  status=0; $(call status_take_run,$(STATUS_TAKE_DIR)/run.f,$(STATUS_TAKE_DIR)/cache,$$period,$$log) || status=$$?; \
	  covered=$$(grep -cE "$(STATUS_TAKE_COVERED)" $$log || true); \
	  if ! grep -q "^\[[0-9]*\] run $(STATUS_TAKE_TEST): core_clk $$period" $$log; then \
	    echo "FAIL status_take at $$period ns error the bench did not start (the probe needs yushan_tb.dut.u_reg_file.executing), see $$log"; \
	    failed=$$((failed + 1)); \
	  elif [ $$status -eq 124 ]; then \
	    echo "FAIL status_take at $$period ns error timed out after $(STATUS_TAKE_TIMEOUT_S) s, see $$log"; failed=$$((failed + 1)); \
	  elif [ $$status -eq 0 ] && grep -q "^BENCH PASS$$" $$log && [ $$covered -eq 2 ]; then \
	    echo "PASS status_take at $$period ns on rtl/: $$(grep -m1 -oE "requests sampled -?[0-9]+ to [0-9]+ core_clk cycles" $$log); $$(grep -oE "(lone take|take beside the last APPLY): reads executed from T[-+][0-9]+ to T[-+][0-9]+" $$log | paste -sd ';' - | sed 's/;/; /g'); $$(grep -oE "[0-9]+ exact samples compared, [0-9]+ mismatched" $$log)"; \
	    passed=$$((passed + 1)); \
	  else \
	    echo "FAIL status_take at $$period ns on rtl/: $$(grep -m1 -E "^BENCH (PASS|FAIL)" $$log || echo "no verdict"), $$covered of 2 forms with the execute cycles shown, first error $$(grep -m1 -oE "ERROR .*" $$log || echo "none"), see $$log"; \
	    failed=$$((failed + 1)); \
	  fi; \
	  log=$(STATUS_TAKE_DIR)/release_1_5_1.$$period.log; \
	  status=0; $(call status_take_run,$(STATUS_TAKE_DIR)/release_1_5_1.f,$(STATUS_TAKE_DIR)/cache_1_5_1,$$period,$$log) || status=$$?; \
	  errors=$$(grep -cE "^\[[0-9]+\] ERROR " $$log || true); \
	  empty=$$(grep -cE "^\[[0-9]+\] $(STATUS_TAKE_EMPTY)" $$log || true); \
	  if ! grep -q "^\[[0-9]*\] run $(STATUS_TAKE_TEST): core_clk $$period" $$log; then \
	    echo "FAIL status_take_bad_input at $$period ns error the bench did not start, see $$log"; failed=$$((failed + 1)); \
	  elif [ $$status -eq 124 ]; then \
	    echo "FAIL status_take_bad_input at $$period ns error timed out after $(STATUS_TAKE_TIMEOUT_S) s, see $$log"; \
	    failed=$$((failed + 1)); \
	  elif [ $$status -ne 0 ] && grep -q "^BENCH FAIL $(STATUS_TAKE_TEST): $$errors errors$$" $$log \
	    && [ $$empty -gt 0 ] && [ $$empty -eq $$errors ]; then \
	    where=$$(grep -oE "(lone take|take beside the last APPLY): reads executed .* no segment shown at:.*" $$log \
	      | sed 's/: reads executed .* no segment shown at:/ at/' | paste -sd ';' - | sed 's/;/; /g'); \
	    echo "PASS status_take_bad_input at $$period ns on release 1.5.1's RTL: $$empty reads showed no segment$${where:+, $$where}"; \
	    passed=$$((passed + 1)); \
	  else \
	    echo "FAIL status_take_bad_input at $$period ns the bench did not fail on release 1.5.1's RTL with reads that show no segment alone ($$empty of $$errors errors), see $$log"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# SPARE CELLS
# Count, mix, reach, ties and open outputs of each level's spares. The top's channel between the tile rows
# takes no cluster (the plan, Spare cells) and is held to the reach that the column's clusters give it.
SPARE_TILE_DEF ?= $(TILE_RELEASE_DIR)/final.def
SPARE_TOP_DEF ?= $(TOP_RELEASE_DIR)/final.def
SPARE_CHANNEL ?= 39.312 100.44 340.2 110.16 330
# Release 1.3's metal-only ECO ties seven gate inputs low on the tie nets of two clusters (the plan,
# Metal-only ECO). The tie cells keep tying their clusters' spares, so every cluster keeps its whole mix.
SPARE_TOP_USED ?= $(if $(GRADE),,spare_tie_c2_lo spare_tie_c3_lo)

check-spares:
	@status=0; \
	$(PYTHON) scripts/check_spares.py --def $(SPARE_TILE_DEF) --lef $(TECH_LEF) $(CELL_LEFS) || status=1; \
	$(PYTHON) scripts/check_spares.py --def $(SPARE_TOP_DEF) --lef $(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS) \
	  --exempt $(SPARE_CHANNEL) $(if $(SPARE_TOP_USED),--used $(SPARE_TOP_USED)) || status=1; \
	exit $$status

# EQUIVALENCE
# The tile first, then the top with the tiles and SRAMs as boxes compared at their pins.
EQ_TILE_TOP ?= $(TILE)
EQ_TILE_RTL ?= $(TILE_RTL)
EQ_TILE_LIBS ?= $(LIBS_SS)
EQ_TILE_NETLIST ?= $(TILE_LAST_NETLIST)
EQ_TILE_STAGES ?= $(TILE_DIR)/synth_stages
EQ_TOP_RTL ?= $(TOP_RTL)
EQ_TOP_LIBS ?= $(LIBS_SS) $(TOP_MACRO_LIBS)
EQ_TOP_NETLIST ?= $(TOP_LAST_NETLIST)
EQ_TOP_STAGES ?= $(METAL_DIR)/synth_stages

eq-tile: $(call written,$(EQ_TILE_NETLIST))
	@EQ_LEVEL=tile EQ_TOP=$(EQ_TILE_TOP) EQ_RTL="$(EQ_TILE_RTL)" EQ_LIBS="$(EQ_TILE_LIBS)" \
	  EQ_NETLIST=$(EQ_TILE_NETLIST) EQ_STAGES=$(EQ_TILE_STAGES) EQ_TEMPLATE=$(EQ_TEMPLATE_TILE) \
	  EQ_WORK=$(CHECKS_DIR)/eq $(run_equivalence)

eq-top: $(call written,$(EQ_TOP_NETLIST))
	@EQ_LEVEL=top EQ_TOP=$(TOP) EQ_RTL="$(EQ_TOP_RTL)" EQ_LIBS="$(EQ_TOP_LIBS)" \
	  EQ_NETLIST=$(EQ_TOP_NETLIST) EQ_STAGES=$(EQ_TOP_STAGES) EQ_TEMPLATE=$(EQ_TEMPLATE_TOP) \
	  EQ_BOX_PINS=$(TILE).scan_in:$(TILE_SCAN_CHAINS) EQ_WORK=$(CHECKS_DIR)/eq $(run_equivalence)
