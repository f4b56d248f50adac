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
# The README's test command. Functional checks of both levels, the model's and scripts' own tests, the
# flow at full size as far as it goes, early sign-off of each placed level and the floorplan targets.
.PHONY: ci test function early check-floorplan signoff
ci: test function early check-floorplan

test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests

function:
	$(SIGNOFF) run signoff/yushan_dds.toml --only lock,design,bench --out build/ci/yushan_dds_function
	$(SIGNOFF) run signoff/yushan_tile.toml --only lock,design,bench --out build/ci/yushan_tile_function

early: tile-early top-early

.PHONY: top-early
top-early: top-place
	$(SIGNOFF) run signoff/$(TOP).toml --early $(TOP_DIR)/place.def --out build/signoff_early_top

check-floorplan: tile-place top-place
	$(PYTHON) scripts/check_floorplan.py

# SIGN-OFF
# Both levels from a clean checkout to GDS, then the sign-off command on each, tile first.
signoff:
	$(SIGNOFF) run signoff/yushan_tile.toml --out build/signoff/yushan_tile
	$(SIGNOFF) run signoff/yushan_dds.toml --out build/signoff/yushan_dds
