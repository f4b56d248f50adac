# SPEED GRADE
# A later grade's tile is laid out anew from the RTL as it stands, and its top from release 1.5.1's RTL,
# with the outline, pins and floorplan of the 1.5 GHz grade, whose release 1.4 it can replace. The top of
# release 1.6 is that layout after the functional ECO of flow/status.mk.
TILE_RELEASE_DIR := $(TILE_DIR)
TOP_RELEASE_DIR := $(TOP_DIR)

# Release 1.4's routed tile, the start of the grade tile's [frozen] section, comes from the 1.5 GHz build.
GRADE_START_DEFS := build/$(TILE)_power/final.def

.PHONY: grade grade-start
grade: tile top-gds top-final grade-start
grade-start:
	$(MAKE) --no-print-directory GRADE= power
