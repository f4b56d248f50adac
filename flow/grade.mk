# SPEED GRADE
# A later grade is laid out anew from the RTL as it stands, with the outline, pins and floorplan of the
# 1.5 GHz grade, whose release 1.4 it can replace. Its tile and top are released from their own flows.
TILE_RELEASE_DIR := $(TILE_DIR)
TOP_RELEASE_DIR := $(TOP_DIR)

# The equivalence check of the top takes the grade's own synthesis stages.
EQ_TOP_STAGES := $(TOP_DIR)/synth_stages

# Release 1.4's routed DEFs, the start of the grade's [frozen] sections, come from the 1.5 GHz build.
GRADE_START_DEFS := build/$(TILE)_power/final.def build/$(TOP)_power/final.def

.PHONY: grade grade-start
grade: tile top-gds top-final grade-start
grade-start:
	$(MAKE) --no-print-directory GRADE= power
