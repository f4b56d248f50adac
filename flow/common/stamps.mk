# CONTENT STAMPS
# A stage depends on a stamp that holds the checksums of its inputs and its settings. The stamp is
# rewritten only when that text changes, so a stage reruns on a change of content, never of a date.
# stamp FILES, SETTINGS
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef
