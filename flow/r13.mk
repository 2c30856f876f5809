# ==============================================================================
# r13.mk
# Release 1.3 sources, synthesis and layout
# ==============================================================================

# Release 1.3 applies its own patches to the patched copy of release 1.1 and
# lays the result out with the release 1.2 stage scripts. A script in
# flow/r13 takes the place of the release 1.2 one of the same name.
R13_BUILD   ?= build/r13
R13_SOURCE  := $(R13_BUILD)/src
R13_SYNTH   := $(R13_BUILD)/synth
R13_PATCHES := $(sort $(wildcard eco/r13/*.patch))
R13_FLOW    ?= flow/r13
R13_FILES   := $(R12_FLOW)/setup.tcl tools/tools.mk tools/hooks_r12.tcl
R13_HOLD     = -o $(R13_BUILD)/final.def -o $(R13_BUILD)/13_final.odb -o $(R13_BUILD)/final.v

r13_script = $(if $(wildcard $(R13_FLOW)/$(1).tcl),$(R13_FLOW),$(R12_FLOW))/$(1).tcl

.PHONY: r13 r13_source r13_synth r13_netlist r13_place r13_cts r13_route r13_gds \
        r13_equiv r13_scan_shift r13_power r13_clocks r13_views r13_check_views r13_function

r13:
	@$(MAKE) --no-print-directory r13_netlist
	@$(MAKE) --no-print-directory r13_gds

# ------------------------------------------------------------------------------
# Sources and reference synthesis
# ------------------------------------------------------------------------------

r13_source: $(R13_SOURCE)/applied

$(R13_BUILD)/stamps/source.sum: $(ECO_BUILD)/stamps/source.sum $(R13_PATCHES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(R13_SOURCE)/applied: $(R13_BUILD)/stamps/source.sum $(ECO_SOURCE)/applied
	@rm -rf $(R13_SOURCE)
	@mkdir -p $(R13_SOURCE)
	@cp -r $(ECO_SOURCE)/. $(R13_SOURCE)/
	@rm $(R13_SOURCE)/applied
	@for patch in $(R13_PATCHES); do \
	  echo "r13: applying $$patch"; \
	  patch -p1 -s -N -d $(R13_SOURCE) < $$patch || exit 1; \
	done
	@touch $@

r13_synth: r13_source
	@$(MAKE) --no-print-directory synth BUILD=$(R13_SYNTH) \
	  RTL="$$(ls $(R13_SOURCE)/rtl/*.sv | sort | tr '\n' ' ')"

r13_netlist: r13_synth
	@mkdir -p $(R13_BUILD)/reports
	@cmp -s $(R13_SYNTH)/1_synth.v $(R13_BUILD)/1_synth.v || cp $(R13_SYNTH)/1_synth.v $(R13_BUILD)/1_synth.v
	@cp $(R13_SYNTH)/reports/synth_results.txt $(R13_BUILD)/reports/synth_results.txt

# Function of the patched copy: model self-test and case freshness in the
# copy, sign-off's function checks from the project root
R13_CHECKS ?= lock,design,bench,coverage,mutants

r13_function: r13_source
	cd $(R13_SOURCE) && python3 model/test_model.py
	cd $(R13_SOURCE) && scripts/cases_current.sh
	$(if $(R13_CHECKS),signoff run signoff/ptpm_r13.toml --only $(R13_CHECKS) --out build/signoff/r13_function -j 8)

# Four-state runs of the reset tests on the release 1.3 RTL and testbench
R13_FOUR_STATE := $(R13_BUILD)/four_state

r13_four_state: r13_source
	@mkdir -p $(R13_FOUR_STATE)
	@printf '%s\n' $(addprefix $(R13_SOURCE)/,$(SIM_MODELS)) $$(ls $(R13_SOURCE)/rtl/*.sv | sort) \
	  $(addprefix $(R13_SOURCE)/,$(BENCH)) > $(R13_FOUR_STATE)/files.f
	@for run in $(FOUR_STATE_RUNS); do \
	  $(call FOUR_STATE,$(R13_FOUR_STATE)/files.f,$$run +cases=$(R13_SOURCE)/tests/cases,$(R13_FOUR_STATE)/$$run.log) \
	    && tail -1 $(R13_FOUR_STATE)/$$run.log | grep -qx 'BENCH PASS' \
	    && echo "r13_four_state $$run: pass" \
	    || { echo "r13_four_state $$run: FAIL"; grep -m5 -i 'error' $(R13_FOUR_STATE)/$$run.log; exit 1; }; \
	done

-include flow/r13_bench.mk

r13_place: $(R13_BUILD)/9_detail_place.odb $(R13_BUILD)/reports/9_place_summary.txt
r13_cts:   $(R13_BUILD)/10_cts.odb $(R13_BUILD)/reports/10_cts_clocks.txt
r13_route: $(R13_BUILD)/12_arrival.odb
r13_gds:   $(R13_BUILD)/final.gds $(R13_BUILD)/reports/final.png $(R13_BUILD)/reports/13_final_clocks.txt \
           $(R13_BUILD)/reports/13_final_clocks_shift.txt

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

ifneq ($(abspath $(BUILD)),$(abspath $(R13_BUILD)))

define r13_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Arguments: script path, stage name, environment
define r13_layout
	@mkdir -p $(R13_BUILD)/logs $(R13_BUILD)/reports
	@start=$$(date +%s); \
	BUILD=$(R13_BUILD) $(3) $(LAYOUT) $(1) > $(R13_BUILD)/logs/$(2).log 2>&1 \
	  || { tail -20 $(R13_BUILD)/logs/$(2).log; exit 1; }; \
	printf '%-24s %6d s\n' $(2) $$(( $$(date +%s) - start )) >> $(R13_BUILD)/reports/stage_times.txt
endef

# Arguments: stage, script, input, other inputs
define r13_stage
$(R13_BUILD)/stamps/$(1).sum: $(3) $(call r13_script,$(2)) $(R13_FILES) $(4) FORCE
	$$(r13_stamp)

$(R13_BUILD)/$(1).odb: $(R13_BUILD)/stamps/$(1).sum
	$$(call r13_layout,$(call r13_script,$(2)),$(1))
endef

$(eval $(call r13_stage,2_floorplan,floorplan,$(R13_BUILD)/1_synth.v))
$(eval $(call r13_stage,3_pins,pins,$(R13_BUILD)/2_floorplan.odb))
$(eval $(call r13_stage,4_macros,macros,$(R13_BUILD)/3_pins.odb))
$(eval $(call r13_stage,5_taps,taps,$(R13_BUILD)/4_macros.odb))
$(eval $(call r13_stage,6_grid,grid,$(R13_BUILD)/5_taps.odb))
$(eval $(call r13_stage,7_scan,scan,$(R13_BUILD)/6_grid.odb))
$(eval $(call r13_stage,8_1_global_place,global_place,$(R13_BUILD)/7_scan.odb,$(SDC)))
$(eval $(call r13_stage,8_2_chains,chains,$(R13_BUILD)/8_1_global_place.odb))
$(eval $(call r13_stage,9_detail_place,detail_place,$(R13_BUILD)/8_2_chains.odb,$(SDC)))
$(eval $(call r13_stage,10_cts,cts,$(R13_BUILD)/9_detail_place.odb,$(SDC)))
$(eval $(call r13_stage,11_global_route,global_route,$(R13_BUILD)/10_cts.odb,$(SDC)))
$(eval $(call r13_stage,12_detail_route,detail_route,$(R13_BUILD)/11_global_route.odb))
$(eval $(call r13_stage,12_eco,eco,$(R13_BUILD)/12_detail_route.odb,$(SDC)))
$(eval $(call r13_stage,12_arrival,arrival,$(R13_BUILD)/12_eco.odb,$(SDC)))

$(R13_BUILD)/stamps/13_final.sum: $(R13_BUILD)/12_arrival.odb $(call r13_script,final) $(R13_FILES) $(SDC) FORCE
	$(r13_stamp)

$(R13_BUILD)/final.def: $(R13_BUILD)/stamps/13_final.sum
	$(call r13_layout,$(call r13_script,final),13_final)

$(R13_BUILD)/13_final.odb $(R13_BUILD)/final.v: $(R13_BUILD)/final.def ;

# ------------------------------------------------------------------------------
# Reports, GDS and picture, by the release 1.0 scripts
# ------------------------------------------------------------------------------

$(R13_BUILD)/stamps/9_place_timing.sum: $(R13_BUILD)/9_detail_place.odb flow/place_timing.tcl $(SDC) $(FLOW_FILES) FORCE
	$(r13_stamp)

$(R13_BUILD)/reports/9_place_summary.txt: $(R13_BUILD)/stamps/9_place_timing.sum
	$(call r13_layout,flow/place_timing.tcl,9_place_timing)

$(R13_BUILD)/stamps/10_cts_clocks.sum: $(R13_BUILD)/10_cts.odb flow/clock_report.tcl $(SDC) $(FLOW_FILES) FORCE
	$(r13_stamp)

$(R13_BUILD)/reports/10_cts_clocks.txt: $(R13_BUILD)/stamps/10_cts_clocks.sum
	$(call r13_layout,flow/clock_report.tcl,10_cts_clocks,STAGE=10_cts)

$(R13_BUILD)/stamps/13_final_clocks.sum: $(R13_BUILD)/final.def flow/clock_report.tcl $(SDC) $(FLOW_FILES) FORCE
	$(r13_stamp)

$(R13_BUILD)/reports/13_final_clocks.txt: $(R13_BUILD)/stamps/13_final_clocks.sum
	$(call r13_layout,flow/clock_report.tcl,13_final_clocks,STAGE=13_final)

$(R13_BUILD)/stamps/13_final_clocks_shift.sum: $(R13_BUILD)/final.def flow/clock_report.tcl constraints/ptpm_shift.sdc $(FLOW_FILES) FORCE
	$(r13_stamp)

$(R13_BUILD)/reports/13_final_clocks_shift.txt: $(R13_BUILD)/stamps/13_final_clocks_shift.sum
	$(call r13_layout,flow/clock_report.tcl,13_final_clocks_shift,STAGE=13_final MODE=shift)

$(R13_BUILD)/stamps/final_gds.sum: $(R13_BUILD)/final.def flow/stream.py FORCE
	$(r13_stamp)

$(R13_BUILD)/final.gds: $(R13_BUILD)/stamps/final_gds.sum
	$(PYTHON_EXE) flow/stream.py $(R13_BUILD)/final.def $@ > $(R13_BUILD)/logs/final_gds.log 2>&1 \
	  || (tail -20 $(R13_BUILD)/logs/final_gds.log; exit 1)

$(R13_BUILD)/stamps/final_picture.sum: $(R13_BUILD)/final.gds flow/picture.py FORCE
	$(r13_stamp)

$(R13_BUILD)/reports/final.png: $(R13_BUILD)/stamps/final_picture.sum
	$(PYTHON_EXE) flow/picture.py $(R13_BUILD)/final.gds $@ > $(R13_BUILD)/logs/final_picture.log 2>&1 \
	  || (tail -20 $(R13_BUILD)/logs/final_picture.log; exit 1)

endif

# ------------------------------------------------------------------------------
# Equivalence and scan shift of the routed netlist
# ------------------------------------------------------------------------------

# Against the release 1.3 RTL, register by register through the reference
# synthesis that the layout started from
r13_equiv: r13_netlist $(R13_BUILD)/final.v
	THREADS=$(ECO_EQUIV_THREADS) tools/equiv.sh routed $(R13_BUILD)/final.v $(R13_BUILD)/1_synth.v \
	  $(R13_SYNTH)/1_synth_hints $(R13_BUILD)/equiv $$(ls $(R13_SOURCE)/rtl/*.sv | sort)

r13_scan_shift: $(R13_BUILD)/final.v
	python3 scripts/check_floorplan.py --above-only --chains --report $(R13_BUILD)/reports/scan_chains.txt \
	  $(R13_BUILD)/final.def > $(R13_BUILD)/reports/scan_chains_check.txt
	THREADS=$(THREADS) tools/scan_shift.sh $(R13_BUILD)/final.v $(R13_BUILD)/reports/scan_chains.txt $(R13_BUILD)/scan_shift

# ------------------------------------------------------------------------------
# Power, clocks and views
# ------------------------------------------------------------------------------

# The activity runs play the release 1.3 testbench and cases from its copy
$(R13_SOURCE)/tools/power_activity.sh: tools/power_activity.sh $(R13_SOURCE)/applied
	@mkdir -p $(@D)
	cp $< $@

r13_power: $(R13_SOURCE)/tools/power_activity.sh
	@for run in $(ECO_RUNS); do \
	  THREADS=$(THREADS) $(R13_SOURCE)/tools/power_activity.sh $(R13_BUILD)/final.v $$run $(R13_BUILD)/power || exit 1; \
	done
	@rm -f $(foreach run,$(ECO_RUNS),$(R13_BUILD)/reports/power_$(run).rpt)
	@$(MAKE) --no-print-directory power BUILD=$(R13_BUILD) $(R13_HOLD) \
	  $(foreach run,$(ECO_RUNS),-o $(R13_BUILD)/power/$(run).vcd)

r13_clocks: $(R13_BUILD)/reports/13_final_clocks.txt $(R13_BUILD)/reports/13_final_clocks_shift.txt
	python3 scripts/check_clocks.py $^

r13_views:
	@$(MAKE) --no-print-directory views BUILD=$(R13_BUILD) $(R13_HOLD)

r13_check_views:
	@$(MAKE) --no-print-directory check_views BUILD=$(R13_BUILD) $(R13_HOLD)
