# ==============================================================================
# r14_bench.mk
# Release 1.4 testbench on the release 1.3 RTL
# ==============================================================================

R14_RELEASE13 := $(R14_BUILD)/release13

.PHONY: r14_bench_release13

# The release 1.4 bench and cases on the release 1.3 RTL, every run of the
# release's design file. The directed test of the cut-packet reports must fail
# here, on lines that start with its name.
$(R14_RELEASE13)/files.f: $(SIM_MODELS) r14_source
	@mkdir -p $(@D)
	@printf '%s\n' $(SIM_MODELS) $$(ls $(R13_SOURCE)/rtl/*.sv | sort) \
	  $(R14_SOURCE)/tb/ptpm_tb_frames.sv $(R14_SOURCE)/tb/ptpm_tb.sv > $@

r14_bench_release13: $(R14_RELEASE13)/files.f
	@python3 -c 'import json; print("\n".join(json.load(open("eco/r14/design.json"))["bench"]["plusargs"]))' \
	  > $(R14_RELEASE13)/runs.txt
	@failed=0; \
	while read -r run; do \
	  name=$${run%% *}; name=$${name#+test=}; \
	  $(call FOUR_STATE,$<,$${run#+test=},$(R14_RELEASE13)/$$name.log); \
	  if tail -1 $(R14_RELEASE13)/$$name.log | grep -qx 'BENCH PASS'; then \
	    echo "release 1.3 $$name: pass"; \
	  else \
	    echo "release 1.3 $$name: FAIL"; failed=1; \
	    awk '/^ERROR/ { word = $$5; if (seen[word]++ < 3) print }' $(R14_RELEASE13)/$$name.log; \
	  fi; \
	done < $(R14_RELEASE13)/runs.txt; \
	exit $$failed
