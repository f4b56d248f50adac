SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := tile

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
THREADS ?= 8

include tools/tools.mk
include flow/common/asap7.mk
include flow/common/stamps.mk
include flow/tile.mk
-include flow/top.mk

.PHONY: FORCE
FORCE:

-include flow/signoff.mk
-include flow/checks.mk

# TESTS
# The README's test command. Functional checks and mutants of both levels, the model's and scripts' own
# tests, both levels at full size through detailed routing, early sign-off of each placed level, the
# floorplan targets, the flow's routing checks, scan shift, the M7 reservation and the equivalence of
# each level's last netlist with its RTL.
.PHONY: ci test function mutants early check-floorplan signoff
ci: test function mutants tile top early check-floorplan check-routing check-scan check-xprop-rtl check-m7 eq-tile eq-top

test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests

function:
	$(SIGNOFF) run signoff/yushan_dds.toml --only lock,design,bench --out build/ci/yushan_dds_function
	$(SIGNOFF) run signoff/yushan_tile.toml --only lock,design,bench --out build/ci/yushan_tile_function

# Both draws run side by side, four cores each.
mutants:
	$(SIGNOFF) run signoff/yushan_dds.toml --only mutants --out build/ci/yushan_dds_mutants -j 4 & top=$$!; \
	$(SIGNOFF) run signoff/yushan_tile.toml --only mutants --out build/ci/yushan_tile_mutants -j 4; tile=$$?; \
	wait $$top && exit $$tile

early: tile-early top-early

.PHONY: top-early
top-early: top-place
	$(SIGNOFF) run signoff/$(TOP).toml --early $(TOP_DIR)/place.def --out build/signoff_early_top

check-floorplan: tile-place top-place
	$(PYTHON) scripts/check_floorplan.py

# The routed databases against signoff/pending: router violations and negative slack that no row lists.
.PHONY: check-routing
check-routing: tile top
	$(PYTHON) scripts/check_routing.py

# SIGN-OFF
# Both levels from a clean checkout to GDS, then the sign-off command on each, tile first, then the
# project's own checks. Every step runs even after a failure, and the target fails if any did.
SIGNOFF_STEPS := signoff-tile signoff-top own-checks signoff-own
.PHONY: signoff $(SIGNOFF_STEPS)
signoff: tile top
	@status=0; for step in $(SIGNOFF_STEPS); do $(MAKE) --no-print-directory $$step || status=1; done; exit $$status

signoff-tile:
	$(SIGNOFF) run signoff/yushan_tile.toml --out build/signoff/yushan_tile

signoff-top:
	$(SIGNOFF) run signoff/yushan_dds.toml --out build/signoff/yushan_dds

-include flow/handoff.mk
