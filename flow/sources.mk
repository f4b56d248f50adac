# RELEASED SOURCES
# rtl/ and tb/ hold the RTL and bench of the latest release. The base layouts of earlier releases are
# rebuilt from their own RTL: rtl/ with the patches in eco/ applied newest first, each patch taking one
# release back to the one before it.
SOURCE_DIR := build/src
SRC_1_5_1 := $(SOURCE_DIR)/1.5.1
SRC_1_2 := $(SOURCE_DIR)/1.2
SRC_1_1 := $(SOURCE_DIR)/1.1
PATCH_TO_1_5_1 := eco/to_release_1_5_1.patch
PATCH_TO_1_2 := eco/to_release_1_2.patch
PATCH_TO_1_1 := eco/to_release_1_1.patch

# Files that a patch deletes, as rtl/NAME.
deleted_by = $(shell $(PYTHON) -c 'import re, sys; print(" ".join(re.findall(r"^--- a/(\S+)\n\+\+\+ \S+\n@@ -1,\d+ \+0,0 @@", open(sys.argv[1]).read(), re.M)))' $(1))
ADDED_SINCE_1_5_1 := $(call deleted_by,$(PATCH_TO_1_5_1))
ADDED_SINCE_1_2 := $(ADDED_SINCE_1_5_1) $(call deleted_by,$(PATCH_TO_1_2))
ADDED_SINCE_1_1 := $(ADDED_SINCE_1_2) $(call deleted_by,$(PATCH_TO_1_1))

# release_rtl DIR, ADDED, FILES: the release's copy of each file of the list that it has.
release_rtl = $(patsubst rtl/%,$(1)/rtl/%,$(filter-out $(2),$(3)))

.PHONY: release-src
release-src: $(SRC_1_5_1)/applied $(SRC_1_2)/applied $(SRC_1_1)/applied

$(SRC_1_5_1)/inputs: FORCE
	$(call stamp,$(wildcard rtl/*.sv) $(PATCH_TO_1_5_1),)

$(SRC_1_5_1)/applied: $(SRC_1_5_1)/inputs
	@rm -rf $(@D)/rtl
	@cp -r rtl $(@D)/
	@patch -s -E -p1 -d $(@D) < $(PATCH_TO_1_5_1)
	@echo "release 1.5.1's RTL in $(@D)"
	@touch $@

$(SRC_1_2)/inputs: $(SRC_1_5_1)/applied FORCE
	$(call stamp,$(wildcard $(SRC_1_5_1)/rtl/*.sv) $(PATCH_TO_1_2),)

$(SRC_1_2)/applied: $(SRC_1_2)/inputs
	@rm -rf $(@D)/rtl
	@cp -r $(SRC_1_5_1)/rtl $(@D)/
	@patch -s -E -p1 -d $(@D) < $(PATCH_TO_1_2)
	@echo "release 1.2's RTL in $(@D)"
	@touch $@

$(SRC_1_1)/inputs: $(SRC_1_2)/applied FORCE
	$(call stamp,$(wildcard $(SRC_1_2)/rtl/*.sv) $(PATCH_TO_1_1),)

$(SRC_1_1)/applied: $(SRC_1_1)/inputs
	@rm -rf $(@D)/rtl
	@cp -r $(SRC_1_2)/rtl $(@D)/
	@patch -s -E -p1 -d $(@D) < $(PATCH_TO_1_1)
	@echo "release 1.1's RTL in $(@D)"
	@touch $@
