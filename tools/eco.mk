# ==============================================================================
# eco.mk : release 1.1 patched sources, synthesis and metal-only stage
# ==============================================================================

# The patches of eco/ are applied to a copy of the release 1.0 sources in
# build/eco/src, whose design description names the copies by their path
# from the project root. Release 1.0's own files are never touched.
ECO_BUILD    := build/eco
ECO_SRC      := $(ECO_BUILD)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_COPIED   := rtl tb model tests/cases design.json
ECO_STAMP    := $(ECO_BUILD)/src.sha

.PHONY: eco-src

$(ECO_STAMP): FORCE
	mkdir -p $(ECO_BUILD)
	{ find $(ECO_COPIED) -type f | sort | xargs cat; cat $(ECO_PATCHES); } | sha256sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BUILD)/design.json: $(ECO_STAMP)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model design.json $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) > $@

eco-src: $(ECO_BUILD)/design.json
