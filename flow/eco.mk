# ==============================================================================
# eco.mk
# Release 1.1 source copy, reference synthesis and checks
# ==============================================================================

ECO_BUILD   ?= build/eco
ECO_SOURCE  := $(ECO_BUILD)/src
ECO_SYNTH   := $(ECO_BUILD)/synth
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

# Everything that a patch may touch is copied, then the patches are applied in
# name order
ECO_COPIED  := $(sort $(RTL) design.json $(wildcard tb/*.sv tb/*.f tb/models/*.sv tb/scan_models/*) \
                 $(wildcard model/*.py model/murphi/*.m) $(wildcard scripts/*) \
                 $(shell find tests/cases -type f 2>/dev/null))

.PHONY: eco_source eco_synth

eco_source: $(ECO_SOURCE)/applied

$(ECO_BUILD)/stamps/source.sum: $(ECO_PATCHES) $(ECO_COPIED) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SOURCE)/applied: $(ECO_BUILD)/stamps/source.sum
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@cp --parents $(ECO_COPIED) $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 -s -N -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	@touch $@

# Reference synthesis of the patched RTL, in a folder of its own so that the
# release 1.0 stamps stay valid
eco_synth: eco_source
	@$(MAKE) --no-print-directory synth BUILD=$(ECO_SYNTH) \
	  RTL="$$(ls $(ECO_SOURCE)/rtl/*.sv | sort | tr '\n' ' ')"

include flow/eco_layout.mk
