# ==============================================================================
# r13_bench.mk
# Release 1.3 testbench on the release 1.2 RTL
# ==============================================================================

R13_RELEASE12 := $(R13_BUILD)/release12

.PHONY: r13_bench_release12

# The release 1.3 bench and cases on the release 1.2 RTL, every run of the
# release's design file. The directed tests of the three port faults must fail
# here, each on a line that starts with its name.
$(R13_RELEASE12)/files.f: $(SIM_MODELS) r13_source
	@mkdir -p $(@D)
	@printf '%s\n' $(SIM_MODELS) $$(ls $(ECO_SOURCE)/rtl/*.sv | sort) \
	  $(R13_SOURCE)/tb/ptpm_tb_frames.sv $(R13_SOURCE)/tb/ptpm_tb.sv > $@

r13_bench_release12: $(R13_RELEASE12)/files.f
	@python3 -c 'import json; print("\n".join(json.load(open("eco/r13/design.json"))["bench"]["plusargs"]))' \
	  > $(R13_RELEASE12)/runs.txt
	@failed=0; \
	while read -r run; do \
	  name=$${run%% *}; name=$${name#+test=}; \
	  $(call FOUR_STATE,$<,$${run#+test=},$(R13_RELEASE12)/$$name.log); \
	  if tail -1 $(R13_RELEASE12)/$$name.log | grep -qx 'BENCH PASS'; then \
	    echo "release 1.2 $$name: pass"; \
	  else \
	    echo "release 1.2 $$name: FAIL"; failed=1; \
	    awk '/^ERROR/ { word = $$5; if (seen[word]++ < 3) print }' $(R13_RELEASE12)/$$name.log; \
	  fi; \
	done < $(R13_RELEASE12)/runs.txt; \
	exit $$failed
