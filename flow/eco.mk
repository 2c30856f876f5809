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
                 $(wildcard model/*.py model/murphi/*.m) $(filter-out %/__pycache__,$(wildcard scripts/*)) \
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

# ------------------------------------------------------------------------------
# Function of release 1.1
# ------------------------------------------------------------------------------

ECO_CHECKS    ?= lock,design,bench,coverage,mutants
ECO_RELEASE10 := $(ECO_BUILD)/release10

.PHONY: eco_function eco_loss_rate eco_bench_release10

# Model self-test and case freshness run in the patched copy, sign-off from
# the project root with the ECO's design file. An empty ECO_CHECKS leaves
# sign-off to a whole run.
eco_function: eco_source
	cd $(ECO_SOURCE) && python3 model/test_model.py
	cd $(ECO_SOURCE) && scripts/cases_current.sh
	$(if $(ECO_CHECKS),signoff run signoff/ptpm_eco.toml --only $(ECO_CHECKS) --out build/signoff/eco_function -j 8)

# Lane losses at full load with consecutive sequenceIds, both set functions
eco_loss_rate: eco_source
	cd $(ECO_SOURCE) && python3 model/loss_rate.py

# The patched bench and cases on the release 1.0 RTL, every run of the ECO's
# design file. The directed cases of the set fault must fail here.
$(ECO_RELEASE10)/files.f: $(SIM_MODELS) $(RTL) eco_source
	@mkdir -p $(@D)
	@printf '%s\n' $(SIM_MODELS) $(RTL) $(ECO_SOURCE)/tb/ptpm_tb_frames.sv $(ECO_SOURCE)/tb/ptpm_tb.sv > $@

eco_bench_release10: $(ECO_RELEASE10)/files.f
	@python3 -c 'import json; print("\n".join(json.load(open("eco/design.json"))["bench"]["plusargs"]))' \
	  > $(ECO_RELEASE10)/runs.txt
	@failed=0; \
	while read -r run; do \
	  name=$${run%% *}; name=$${name#+test=}; \
	  $(call FOUR_STATE,$<,$${run#+test=},$(ECO_RELEASE10)/$$name.log); \
	  if tail -1 $(ECO_RELEASE10)/$$name.log | grep -qx 'BENCH PASS'; then \
	    echo "release 1.0 $$name: pass"; \
	  else \
	    echo "release 1.0 $$name: FAIL"; failed=1; \
	    awk '/^ERROR/ { word = $$5; if (seen[word]++ < 3) print }' $(ECO_RELEASE10)/$$name.log; \
	  fi; \
	done < $(ECO_RELEASE10)/runs.txt; \
	exit $$failed
