# ==============================================================================
# breakdown.mk
# Power breakdown of a routed layout
# ==============================================================================

BREAKDOWN_LAYOUT ?= build/eco/layout
BREAKDOWN_OUT    ?= build/breakdown/$(notdir $(patsubst %/,%,$(BREAKDOWN_LAYOUT)))
BREAKDOWN_RUNS   := workload idle partial_load

# A layout built by the whole flow holds its own stage databases. The
# release 1.1 ECO layout has only its final one, on the stages of release 1.0.
BREAKDOWN_STAGES ?= $(if $(wildcard $(BREAKDOWN_LAYOUT)/2_floorplan.odb),$(BREAKDOWN_LAYOUT),$(BUILD))

BREAKDOWN_STAGE_DBS := 2_floorplan 3_pins 4_macros 5_taps 6_grid 7_scan 8_1_global_place \
                       8_2_chains 9_detail_place 10_cts 11_global_route 12_detail_route 12_eco

# Every input is linked into the output folder, and make is told to hold
# each link as found, so that no rule of the flow remakes it
BREAKDOWN_LINKS := 13_final.odb final.v final.def 1_synth.v $(addsuffix .odb,$(BREAKDOWN_STAGE_DBS)) \
                   $(foreach run,$(BREAKDOWN_RUNS),power/$(run).vcd power/$(run).window)
BREAKDOWN_HOLD  := $(foreach file,$(BREAKDOWN_LINKS),-o $(BREAKDOWN_OUT)/$(file))

.PHONY: power_breakdown

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# Arguments: source folder, file
define breakdown_link
	@test -f $(1)/$(2) || { echo "power breakdown: $(1)/$(2) is missing"; exit 1; }
	@ln -sfn $(abspath $(1))/$(2) $(BREAKDOWN_OUT)/$(2)

endef

# Small reports are copied, so that nothing written here reaches the layout
define breakdown_copy
	@test -f $(1)/$(2) || { echo "power breakdown: $(1)/$(2) is missing"; exit 1; }
	@cp $(1)/$(2) $(BREAKDOWN_OUT)/$(2)

endef

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

# Arguments: log name, script, environment
define breakdown_session
BUILD=$(BREAKDOWN_OUT) $(3) $(LAYOUT) $(2) > $(BREAKDOWN_OUT)/logs/$(1).log 2>&1 \
  || { tail -5 $(BREAKDOWN_OUT)/logs/$(1).log; exit 1; }
endef

# The clock power of each workload and its instance power run side by side,
# two sessions at a time
power_breakdown:
	@mkdir -p $(BREAKDOWN_OUT)/power $(BREAKDOWN_OUT)/reports $(BREAKDOWN_OUT)/logs
	$(foreach file,13_final.odb final.v final.def $(foreach run,$(BREAKDOWN_RUNS),power/$(run).vcd power/$(run).window),\
	  $(call breakdown_link,$(BREAKDOWN_LAYOUT),$(file)))
	$(foreach file,1_synth.v $(addsuffix .odb,$(BREAKDOWN_STAGE_DBS)),$(call breakdown_link,$(BREAKDOWN_STAGES),$(file)))
	$(call breakdown_copy,$(BREAKDOWN_STAGES),reports/synth_results.txt)
	$(call breakdown_copy,$(BREAKDOWN_LAYOUT),reports/13_final_summary.txt)
	@echo "power breakdown: $(BREAKDOWN_LAYOUT) on the stages of $(BREAKDOWN_STAGES), into $(BREAKDOWN_OUT)"
	@$(call breakdown_session,clock_tree,flow/clock_tree.tcl,STAGE=13_final)
	@for run in $(BREAKDOWN_RUNS); do \
	  window="$$(cat $(BREAKDOWN_OUT)/power/$$run.window)"; \
	  ( $(call breakdown_session,clock_power_$$run,flow/clock_tree.tcl,STAGE=13_final MODE=power \
	      POWER_ACTIVITY=$(BREAKDOWN_OUT)/power/$$run.vcd POWER_WINDOW="$$window") \
	    && mv $(BREAKDOWN_OUT)/reports/13_final_clock_power.csv $(BREAKDOWN_OUT)/clock_power_$$run.csv ) & clock=$$!; \
	  ( $(call breakdown_session,instances_$$run,scripts/power_breakdown.tcl,BREAKDOWN_RUN=$$run) ) & instances=$$!; \
	  wait $$clock || exit 1; wait $$instances || exit 1; \
	  echo "power breakdown: $$run listed"; \
	done
	@$(MAKE) --no-print-directory layout_cells BUILD=$(BREAKDOWN_OUT) LAYOUT_CELLS=$(BREAKDOWN_OUT)/layout_cells \
	  POWER_FOLDER=$(BREAKDOWN_OUT)/power $(BREAKDOWN_HOLD) > $(BREAKDOWN_OUT)/logs/layout_cells.log 2>&1 \
	  || { tail -5 $(BREAKDOWN_OUT)/logs/layout_cells.log; exit 1; }
	python3 scripts/power_breakdown.py --folder $(BREAKDOWN_OUT) --layout $(BREAKDOWN_LAYOUT)
