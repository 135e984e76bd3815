# Content stamps of the stages' source inputs
#
# A stage's result depends on $(STAMP_DIR)/NAME.sha256, which holds the
# SHA-256 sum of each file in STAMP_INPUTS_NAME and is written again only
# when one of them changes. A checkout laid anew gives every source file a
# new date and the same content, so that the stages built before it stay;
# a change of content reruns the stage and every stage after it. Results of
# earlier stages (databases, the tile's views) stay plain prerequisites.

.PHONY: FORCE
FORCE:

$(STAMP_DIR)/%.sha256: FORCE
	@mkdir -p $(@D)
	@test -n "$(strip $(STAMP_INPUTS_$*))" || { echo "stamp: no inputs listed for $*"; exit 1; }
	@sha256sum $(STAMP_INPUTS_$*) > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: the inputs of $* changed"; fi
