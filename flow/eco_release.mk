# ==============================================================================
# eco_release.mk
# Release 1.1 power, clock reports and views
# ==============================================================================

ECO_LAYOUT ?= $(ECO_BUILD)/layout
ECO_BASE   ?= $(ECO_BUILD)/base
ECO_RUNS   := workload idle partial_load

.PHONY: eco_power eco_power_base eco_clocks eco_views eco_check_views

# The release 1.1 layout rules end at its final DEF. The release 1.0 rules
# below would rebuild that DEF from a flow of its own, so it is held as found.
ECO_HOLD = -o $(ECO_LAYOUT)/final.def -o $(ECO_LAYOUT)/13_final.odb -o $(ECO_LAYOUT)/final.v

# ------------------------------------------------------------------------------
# Workload activity
# ------------------------------------------------------------------------------

# The activity runs play the patched testbench and cases, so the activity
# script runs from the patched copy
$(ECO_SOURCE)/tools/power_activity.sh: tools/power_activity.sh $(ECO_SOURCE)/applied
	@mkdir -p $(@D)
	cp $< $@

# Arguments: netlist, activity folder
define eco_activity
	@for run in $(ECO_RUNS); do \
	  THREADS=$(THREADS) $(ECO_SOURCE)/tools/power_activity.sh $(1) $$run $(2) || exit 1; \
	done
endef

# ------------------------------------------------------------------------------
# Power of the three workloads
# ------------------------------------------------------------------------------

eco_power: $(ECO_SOURCE)/tools/power_activity.sh
	$(call eco_activity,$(ECO_LAYOUT)/final.v,$(ECO_LAYOUT)/power)
	@$(MAKE) --no-print-directory power BUILD=$(ECO_LAYOUT) $(ECO_HOLD) \
	  $(foreach run,$(ECO_RUNS),-o $(ECO_LAYOUT)/power/$(run).vcd)

# The release 1.0 layout under the same patched workload, for a like-for-like
# comparison, in a folder of its own that links the 1.0 database
eco_power_base: $(ECO_SOURCE)/tools/power_activity.sh
	@mkdir -p $(ECO_BASE)
	@for file in final.def final.v 13_final.odb; do ln -sfn $(abspath $(BUILD))/$$file $(ECO_BASE)/$$file; done
	$(call eco_activity,$(ECO_BASE)/final.v,$(ECO_BASE)/power)
	@$(MAKE) --no-print-directory power BUILD=$(ECO_BASE) \
	  -o $(ECO_BASE)/final.def -o $(ECO_BASE)/13_final.odb -o $(ECO_BASE)/final.v \
	  $(foreach run,$(ECO_RUNS),-o $(ECO_BASE)/power/$(run).vcd)

# ------------------------------------------------------------------------------
# Clock reports and hand-off views
# ------------------------------------------------------------------------------

eco_clocks:
	@$(MAKE) --no-print-directory BUILD=$(ECO_LAYOUT) $(ECO_HOLD) \
	  $(ECO_LAYOUT)/reports/13_final_clocks.txt $(ECO_LAYOUT)/reports/13_final_clocks_shift.txt
	python3 scripts/check_clocks.py $(ECO_LAYOUT)/reports/13_final_clocks.txt \
	  $(ECO_LAYOUT)/reports/13_final_clocks_shift.txt

eco_views:
	@$(MAKE) --no-print-directory views BUILD=$(ECO_LAYOUT) $(ECO_HOLD)

eco_check_views:
	@$(MAKE) --no-print-directory check_views BUILD=$(ECO_LAYOUT) $(ECO_HOLD)

# ------------------------------------------------------------------------------
# Picture of the ECO cells and wires
# ------------------------------------------------------------------------------

.PHONY: eco_picture

eco_picture: $(ECO_LAYOUT)/final.def
	python3 scripts/eco_picture.py $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/reports/eco_cells.png
