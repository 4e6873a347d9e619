# ----------------------------------------------------------------------------
# eco.mk    Revision B of lle, functional ECO on the released layout
# ----------------------------------------------------------------------------
# The released sources stay as they are. Revision B is a copy of the RTL,
# bench, model and cases with the patches of eco/ applied, in build/eco1/src.
ECO_BUILD   := $(ROOT)/build/eco1
ECO_SOURCE  := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED  := rtl tb model tests

$(ECO_BUILD)/stamps/source: FORCE
	@mkdir -p $(ECO_BUILD)/stamps
	@{ find $(ECO_COPIED) -type f | sort | xargs sha256sum; sha256sum $(ECO_PATCHES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SOURCE)/patched.ok: $(ECO_BUILD)/stamps/source
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; done
	touch $@

eco-source: $(ECO_SOURCE)/patched.ok

.PHONY: eco-source
