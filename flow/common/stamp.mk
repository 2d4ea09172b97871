# Content stamps
# A stamp holds the sums of a stage's inputs and is rewritten only when they change, so the stage reruns
# when what it reads has changed, not when a file was merely touched or rebuilt alike.
# The new sums go to a file of the shell's own, so that two makes that weigh one stamp at once, as CI's
# lanes may, do not write one file.
define content_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new.$$$$ || { rm -f $@.new.$$$$; exit 1; }; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

FORCE:
.PHONY: FORCE
