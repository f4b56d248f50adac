SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := tile

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
THREADS ?= 8

# SPEED GRADE
# By default make builds the 1.5 GHz grade. GRADE=g16 builds the 1.6 GHz grade in build folders,
# constraints and sign-off configurations of its own, named with the suffix _g16.
GRADE ?=
GRADE_TAG := $(if $(GRADE),_$(GRADE))
CORE_PERIOD_PS := $(if $(GRADE),625,666.667)

include tools/tools.mk
include flow/common/asap7.mk
include flow/common/stamps.mk
include flow/sources.mk
include flow/tile.mk
-include flow/top.mk
ifeq ($(GRADE),)
-include flow/eco.mk
-include flow/metal.mk
-include flow/power.mk
else
include flow/grade.mk
endif
-include flow/status.mk

.PHONY: FORCE
FORCE:

-include flow/signoff.mk
-include flow/checks.mk

# TESTS
# The README's test command. Functional checks and mutants of both levels, the model's and scripts' own
# tests, both levels at full size through detailed routing, early sign-off of each placed level, the
# floorplan targets, the flow's routing checks, scan shift (also with the clock gates closed), the
# queue's unit bench, the reset benches, the far start across a core reset, STATUS across a take, the
# bench's own checks of the phase sweep's reach and of a held acknowledge, the M7 reservation, the
# proofs of the tone mutants that the slice cannot see and the equivalence of each level's last netlist
# with its RTL.
.PHONY: ci test function mutants early check-floorplan signoff
# The flow comes first, so that the scripts' tests also run on the real layouts. The checks then run
# CI_JOBS at a time beside the mutant draws.
CI_JOBS ?= 3
CI_CHECKS := test function mutants early check-floorplan check-routing check-scan check-scan-gated check-xprop-rtl \
  check-queue check-m7 check-reset-domains check-spares check-reset-bench check-staging-bench check-far-start \
  check-phase-sweep check-ack-hold check-status-take check-tone-survivors eco-frozen eq-tile eq-top
ci: power status
	$(MAKE) --no-print-directory -j $(CI_JOBS) $(CI_CHECKS)
	$(MAKE) --no-print-directory ci-grade

# The 1.6 GHz grade shares the RTL and bench, so CI builds only what differs: its layouts through
# detailed routing at both levels, early sign-off of each placed level, the floorplan and routing checks,
# the equivalence of each level's last netlist with the RTL and the bench at 625 ps on the top's
# configuration, whose cases the tile's configuration runs alike. Its coverage, mutants, whole sign-off
# and own checks run in its release build, since they would take CI past its 30 minutes.
CI_GRADE_CHECKS := early check-floorplan check-routing eq-tile eq-top grade-bench
.PHONY: ci-grade grade-bench
ci-grade:
	$(MAKE) --no-print-directory GRADE=g16 grade status
	$(MAKE) --no-print-directory GRADE=g16 -j $(CI_JOBS) $(CI_GRADE_CHECKS)

grade-bench:
	$(SIGNOFF) run signoff/$(TOP)$(GRADE_TAG).toml --only lock,design,bench --out build/ci/$(TOP)$(GRADE_TAG)_bench

test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests

# Coverage is judged from the RTL freeze on.
function:
	$(SIGNOFF) run signoff/yushan_dds.toml --only lock,design,bench,coverage --out build/ci/yushan_dds_function
	$(SIGNOFF) run signoff/yushan_tile.toml --only lock,design,bench,coverage --out build/ci/yushan_tile_function

# Both draws run side by side, MUTANT_JOBS cores each. They take most of CI's time, since each mutant
# runs the whole bench.
MUTANT_JOBS ?= 6
mutants:
	$(SIGNOFF) run signoff/yushan_dds.toml --only mutants --out build/ci/yushan_dds_mutants -j $(MUTANT_JOBS) & top=$$!; \
	$(SIGNOFF) run signoff/yushan_tile.toml --only mutants --out build/ci/yushan_tile_mutants -j $(MUTANT_JOBS); tile=$$?; \
	wait $$top && exit $$tile

early: tile-early top-early

.PHONY: top-early
top-early: top-place
	$(SIGNOFF) run signoff/$(TOP)$(GRADE_TAG).toml --early $(TOP_DIR)/place.def --out build/signoff_early_top$(GRADE_TAG)

check-floorplan: tile-place top-place
	$(PYTHON) scripts/check_floorplan.py --tile-def $(TILE_DIR)/place.def --top-def $(TOP_DIR)/place.def \
	  --tile-lef $(TILE_DIR)/$(TILE).lef

# The routed databases against signoff/pending: router violations and negative slack that no row lists.
.PHONY: check-routing
check-routing: $(if $(GRADE),grade,power) status
	$(PYTHON) scripts/check_routing.py $(if $(GRADE),--grade $(GRADE),--release)

# SIGN-OFF
# Both levels from a clean checkout to GDS, then the sign-off command on each, tile first, then the
# project's own checks. Every step runs even after a failure, and the target fails if any did.
SIGNOFF_STEPS := signoff-tile signoff-top own-checks signoff-own
.PHONY: signoff $(SIGNOFF_STEPS)
# The steps run one after the other, each with SIGNOFF_MAKE_JOBS jobs, so that the own checks' timer
# sessions and benches run side by side.
SIGNOFF_MAKE_JOBS ?= 3
signoff: $(if $(GRADE),grade,power) status
	@status=0; for step in $(SIGNOFF_STEPS); do $(MAKE) --no-print-directory -j $(SIGNOFF_MAKE_JOBS) $$step || status=1; done; \
	exit $$status

# The 1.6 GHz grade's release build: the same steps on its own layouts, from the same checkout.
.PHONY: signoff-g16 handoff-g16
signoff-g16:
	$(MAKE) --no-print-directory GRADE=g16 signoff

handoff-g16:
	$(MAKE) --no-print-directory GRADE=g16 handoff

# SIGNOFF_FLAGS=--release holds both runs to the release bars.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
signoff-tile:
	$(SIGNOFF) run signoff/$(TILE)$(GRADE_TAG).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(TILE)$(GRADE_TAG)

signoff-top:
	$(SIGNOFF) run signoff/$(TOP)$(GRADE_TAG).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(TOP)$(GRADE_TAG)

-include flow/handoff.mk
-include flow/coupling.mk

# README PICTURES
# The routed block's and tile's pictures, scaled for the documents. The committed copies are made here.
.PHONY: doc-picture
doc-picture: $(TOP_RELEASE_DIR)/final.png $(TILE_RELEASE_DIR)/final.png
	@mkdir -p doc/images
	convert $(TOP_RELEASE_DIR)/final.png -resize 800x -set comment "Generated by make doc-picture from the routed layout" \
	  doc/images/$(TOP)$(GRADE_TAG).png
	convert $(TILE_RELEASE_DIR)/final.png -resize x600 -set comment "Generated by make doc-picture from the routed layout" \
	  doc/images/$(TILE)$(GRADE_TAG).png
