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
