# ==============================================================================
# r14.mk
# Release 1.4 sources, synthesis and layout
# ==============================================================================

# Release 1.4 applies its own patches to the release 1.3 copy and lays the
# result out with the stage scripts of release 1.3. A script in flow/r14
# takes the place of the one of the same name in flow/r13, and one in flow/r13
# that of flow/r12.
R14_BUILD   ?= build/r14
R14_SOURCE  := $(R14_BUILD)/src
R14_SYNTH   := $(R14_BUILD)/synth
R14_PATCHES := $(sort $(wildcard eco/r14/*.patch))
R14_FLOW    ?= flow/r14
R14_FILES   := $(R12_FLOW)/setup.tcl tools/tools.mk tools/hooks_r12.tcl tools/hooks_r14.tcl
R14_HOLD     = -o $(R14_BUILD)/final.def -o $(R14_BUILD)/13_final.odb -o $(R14_BUILD)/final.v

r14_script = $(if $(wildcard $(R14_FLOW)/$(1).tcl),$(R14_FLOW)/$(1).tcl,$(call r13_script,$(1)))

.PHONY: r14 r14_source r14_synth r14_netlist r14_place r14_cts r14_route r14_gds \
        r14_equiv r14_scan_shift r14_power r14_clocks r14_views r14_check_views r14_function

r14:
	@$(MAKE) --no-print-directory r14_netlist
	@$(MAKE) --no-print-directory r14_gds

# ------------------------------------------------------------------------------
# Sources and reference synthesis
# ------------------------------------------------------------------------------

r14_source: $(R14_SOURCE)/applied

$(R14_BUILD)/stamps/source.sum: $(R13_BUILD)/stamps/source.sum $(R14_PATCHES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(R14_SOURCE)/applied: $(R14_BUILD)/stamps/source.sum $(R13_SOURCE)/applied
	@rm -rf $(R14_SOURCE)
	@mkdir -p $(R14_SOURCE)
	@cp -r $(R13_SOURCE)/. $(R14_SOURCE)/
	@rm $(R14_SOURCE)/applied
	@for patch in $(R14_PATCHES); do \
	  echo "r14: applying $$patch"; \
	  patch -p1 -s -N -d $(R14_SOURCE) < $$patch || exit 1; \
	done
	@touch $@

r14_synth: r14_source
	@$(MAKE) --no-print-directory synth BUILD=$(R14_SYNTH) \
	  RTL="$$(ls $(R14_SOURCE)/rtl/*.sv | sort | tr '\n' ' ')"

r14_netlist: r14_synth
	@mkdir -p $(R14_BUILD)/reports
	@cmp -s $(R14_SYNTH)/1_synth.v $(R14_BUILD)/1_synth.v || cp $(R14_SYNTH)/1_synth.v $(R14_BUILD)/1_synth.v
	@cp $(R14_SYNTH)/reports/synth_results.txt $(R14_BUILD)/reports/synth_results.txt

# Function of the patched copy: model self-test and case freshness in the
# copy, sign-off's function checks from the project root
R14_CHECKS ?= lock,design,bench,coverage,mutants

r14_function: r14_source
	cd $(R14_SOURCE) && python3 model/test_model.py
	cd $(R14_SOURCE) && scripts/cases_current.sh
	$(if $(R14_CHECKS),signoff run signoff/ptpm_r14.toml --only $(R14_CHECKS) --out build/signoff/r14_function -j 8)

# Four-state runs of the reset tests on the release 1.4 RTL and testbench
R14_FOUR_STATE := $(R14_BUILD)/four_state

r14_four_state: r14_source
	@mkdir -p $(R14_FOUR_STATE)
	@printf '%s\n' $(addprefix $(R14_SOURCE)/,$(SIM_MODELS)) $$(ls $(R14_SOURCE)/rtl/*.sv | sort) \
	  $(addprefix $(R14_SOURCE)/,$(BENCH)) > $(R14_FOUR_STATE)/files.f
	@for run in $(FOUR_STATE_RUNS); do \
	  $(call FOUR_STATE,$(R14_FOUR_STATE)/files.f,$$run +cases=$(R14_SOURCE)/tests/cases,$(R14_FOUR_STATE)/$$run.log) \
	    && tail -1 $(R14_FOUR_STATE)/$$run.log | grep -qx 'BENCH PASS' \
	    && echo "r14_four_state $$run: pass" \
	    || { echo "r14_four_state $$run: FAIL"; grep -m5 -i 'error' $(R14_FOUR_STATE)/$$run.log; exit 1; }; \
	done

-include flow/r14_bench.mk

r14_place: $(R14_BUILD)/9_detail_place.odb $(R14_BUILD)/reports/9_place_summary.txt
r14_cts:   $(R14_BUILD)/10_cts.odb $(R14_BUILD)/reports/10_cts_clocks.txt
r14_route: $(R14_BUILD)/12_arrival.odb
r14_gds:   $(R14_BUILD)/final.gds $(R14_BUILD)/reports/final.png $(R14_BUILD)/reports/13_final_clocks.txt \
           $(R14_BUILD)/reports/13_final_clocks_shift.txt

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

ifneq ($(abspath $(BUILD)),$(abspath $(R14_BUILD)))

define r14_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Arguments: script path, stage name, environment
define r14_layout
	@mkdir -p $(R14_BUILD)/logs $(R14_BUILD)/reports
	@start=$$(date +%s); \
	BUILD=$(R14_BUILD) $(3) $(LAYOUT) $(1) > $(R14_BUILD)/logs/$(2).log 2>&1 \
	  || { tail -20 $(R14_BUILD)/logs/$(2).log; exit 1; }; \
	printf '%-24s %6d s\n' $(2) $$(( $$(date +%s) - start )) >> $(R14_BUILD)/reports/stage_times.txt
endef

# Arguments: stage, script, input, other inputs
define r14_stage
$(R14_BUILD)/stamps/$(1).sum: $(3) $(call r14_script,$(2)) $(R14_FILES) $(4) FORCE
	$$(r14_stamp)

$(R14_BUILD)/$(1).odb: $(R14_BUILD)/stamps/$(1).sum
	$$(call r14_layout,$(call r14_script,$(2)),$(1))
endef

$(eval $(call r14_stage,2_floorplan,floorplan,$(R14_BUILD)/1_synth.v))
$(eval $(call r14_stage,3_pins,pins,$(R14_BUILD)/2_floorplan.odb))
$(eval $(call r14_stage,4_macros,macros,$(R14_BUILD)/3_pins.odb))
$(eval $(call r14_stage,5_taps,taps,$(R14_BUILD)/4_macros.odb))
$(eval $(call r14_stage,6_grid,grid,$(R14_BUILD)/5_taps.odb))
$(eval $(call r14_stage,7_scan,scan,$(R14_BUILD)/6_grid.odb))
$(eval $(call r14_stage,8_1_global_place,global_place,$(R14_BUILD)/7_scan.odb,$(SDC)))
$(eval $(call r14_stage,8_2_chains,chains,$(R14_BUILD)/8_1_global_place.odb))
$(eval $(call r14_stage,9_detail_place,detail_place,$(R14_BUILD)/8_2_chains.odb,$(SDC)))
$(eval $(call r14_stage,10_cts,cts,$(R14_BUILD)/9_detail_place.odb,$(SDC)))
$(eval $(call r14_stage,11_global_route,global_route,$(R14_BUILD)/10_cts.odb,$(SDC)))
$(eval $(call r14_stage,12_detail_route,detail_route,$(R14_BUILD)/11_global_route.odb))
$(eval $(call r14_stage,12_eco,eco,$(R14_BUILD)/12_detail_route.odb,$(SDC)))
$(eval $(call r14_stage,12_arrival,arrival,$(R14_BUILD)/12_eco.odb,$(SDC)))

$(R14_BUILD)/stamps/13_final.sum: $(R14_BUILD)/12_arrival.odb $(call r14_script,final) $(R14_FILES) $(SDC) FORCE
	$(r14_stamp)

$(R14_BUILD)/final.def: $(R14_BUILD)/stamps/13_final.sum
	$(call r14_layout,$(call r14_script,final),13_final)

$(R14_BUILD)/13_final.odb $(R14_BUILD)/final.v: $(R14_BUILD)/final.def ;

# ------------------------------------------------------------------------------
# Reports, GDS and picture, by the release 1.0 scripts
# ------------------------------------------------------------------------------

$(R14_BUILD)/stamps/9_place_timing.sum: $(R14_BUILD)/9_detail_place.odb flow/place_timing.tcl $(SDC) $(FLOW_FILES) FORCE
	$(r14_stamp)

$(R14_BUILD)/reports/9_place_summary.txt: $(R14_BUILD)/stamps/9_place_timing.sum
	$(call r14_layout,flow/place_timing.tcl,9_place_timing)

$(R14_BUILD)/stamps/10_cts_clocks.sum: $(R14_BUILD)/10_cts.odb flow/clock_report.tcl $(SDC) $(FLOW_FILES) FORCE
	$(r14_stamp)

$(R14_BUILD)/reports/10_cts_clocks.txt: $(R14_BUILD)/stamps/10_cts_clocks.sum
	$(call r14_layout,flow/clock_report.tcl,10_cts_clocks,STAGE=10_cts)

$(R14_BUILD)/stamps/13_final_clocks.sum: $(R14_BUILD)/final.def flow/clock_report.tcl $(SDC) $(FLOW_FILES) FORCE
	$(r14_stamp)

$(R14_BUILD)/reports/13_final_clocks.txt: $(R14_BUILD)/stamps/13_final_clocks.sum
	$(call r14_layout,flow/clock_report.tcl,13_final_clocks,STAGE=13_final)

$(R14_BUILD)/stamps/13_final_clocks_shift.sum: $(R14_BUILD)/final.def flow/clock_report.tcl constraints/ptpm_shift.sdc $(FLOW_FILES) FORCE
	$(r14_stamp)

$(R14_BUILD)/reports/13_final_clocks_shift.txt: $(R14_BUILD)/stamps/13_final_clocks_shift.sum
	$(call r14_layout,flow/clock_report.tcl,13_final_clocks_shift,STAGE=13_final MODE=shift)

$(R14_BUILD)/stamps/final_gds.sum: $(R14_BUILD)/final.def flow/stream.py FORCE
	$(r14_stamp)

$(R14_BUILD)/final.gds: $(R14_BUILD)/stamps/final_gds.sum
	$(PYTHON_EXE) flow/stream.py $(R14_BUILD)/final.def $@ > $(R14_BUILD)/logs/final_gds.log 2>&1 \
	  || (tail -20 $(R14_BUILD)/logs/final_gds.log; exit 1)

$(R14_BUILD)/stamps/final_picture.sum: $(R14_BUILD)/final.gds flow/picture.py FORCE
	$(r14_stamp)

$(R14_BUILD)/reports/final.png: $(R14_BUILD)/stamps/final_picture.sum
	$(PYTHON_EXE) flow/picture.py $(R14_BUILD)/final.gds $@ > $(R14_BUILD)/logs/final_picture.log 2>&1 \
	  || (tail -20 $(R14_BUILD)/logs/final_picture.log; exit 1)

endif

# ------------------------------------------------------------------------------
# Equivalence and scan shift of the routed netlist
# ------------------------------------------------------------------------------

# Against the release 1.4 RTL, register by register through the reference
# synthesis that the layout started from
r14_equiv: r14_netlist $(R14_BUILD)/final.v
	THREADS=$(ECO_EQUIV_THREADS) tools/equiv.sh routed $(R14_BUILD)/final.v $(R14_BUILD)/1_synth.v \
	  $(R14_SYNTH)/1_synth_hints $(R14_BUILD)/equiv $$(ls $(R14_SOURCE)/rtl/*.sv | sort)

r14_scan_shift: $(R14_BUILD)/final.v
	python3 scripts/check_floorplan.py --above-only --chains --report $(R14_BUILD)/reports/scan_chains.txt \
	  $(R14_BUILD)/final.def > $(R14_BUILD)/reports/scan_chains_check.txt
	THREADS=$(THREADS) tools/scan_shift.sh $(R14_BUILD)/final.v $(R14_BUILD)/reports/scan_chains.txt $(R14_BUILD)/scan_shift

# ------------------------------------------------------------------------------
# Power, clocks and views
# ------------------------------------------------------------------------------

# The activity runs play the release 1.4 testbench and cases from its copy
$(R14_SOURCE)/tools/power_activity.sh: tools/power_activity.sh $(R14_SOURCE)/applied
	@mkdir -p $(@D)
	cp $< $@

r14_power: $(R14_SOURCE)/tools/power_activity.sh
	@for run in $(ECO_RUNS); do \
	  THREADS=$(THREADS) $(R14_SOURCE)/tools/power_activity.sh $(R14_BUILD)/final.v $$run $(R14_BUILD)/power || exit 1; \
	done
	@rm -f $(foreach run,$(ECO_RUNS),$(R14_BUILD)/reports/power_$(run).rpt)
	@$(MAKE) --no-print-directory power BUILD=$(R14_BUILD) $(R14_HOLD) \
	  $(foreach run,$(ECO_RUNS),-o $(R14_BUILD)/power/$(run).vcd)

r14_clocks: $(R14_BUILD)/reports/13_final_clocks.txt $(R14_BUILD)/reports/13_final_clocks_shift.txt
	python3 scripts/check_clocks.py $^

r14_views:
	@$(MAKE) --no-print-directory views BUILD=$(R14_BUILD) $(R14_HOLD)

r14_check_views:
	@$(MAKE) --no-print-directory check_views BUILD=$(R14_BUILD) $(R14_HOLD)

# ------------------------------------------------------------------------------
# Targets of specification section 14.3
# ------------------------------------------------------------------------------

# Mean register arrival against release 1.1, whose final clock report the
# clock guard's self-test keeps as its good copy
R14_ARRIVAL_REFERENCE := $(CLOCKS_CASES)/clocks_1.1.txt

.PHONY: r14_arrival release_targets_selftest

r14_arrival: $(R14_BUILD)/reports/13_final_clocks.txt
	python3 scripts/compare_clocks.py --names 1.1,1.4 $(R14_ARRIVAL_REFERENCE) $<

# Each bad copy of the release 1.4 reports must fail the targets check and
# name its fault: one routed cell over the bound, a met target listed as
# open, and a power report cut short. The copies have pending lists of their
# own, so a listed miss of the release fails there too.
TARGETS_SCRATCH := build/checks14/release_targets

release_targets_selftest:
	@rm -rf $(TARGETS_SCRATCH)
	@for case in cells listed cut; do mkdir -p $(TARGETS_SCRATCH)/$$case/reports; \
	  cp $(R14_BUILD)/reports/13_final_summary.txt $(R14_BUILD)/reports/power_*.rpt $(TARGETS_SCRATCH)/$$case/reports/; \
	  : > $(TARGETS_SCRATCH)/$$case/pending; done
	@sed -i -E 's/^cells( +).*/cells\1123373/' $(TARGETS_SCRATCH)/cells/reports/13_final_summary.txt
	@printf 'release-1.4:idle_share    listed although met\n' > $(TARGETS_SCRATCH)/listed/pending
	@sed -i '/^Total/,$$d' $(TARGETS_SCRATCH)/cut/reports/power_idle.rpt
	@python3 scripts/release_targets.py --release 1.4 --pending $(TARGETS_SCRATCH)/cells/pending \
	  $(TARGETS_SCRATCH)/cells > $(TARGETS_SCRATCH)/cells.log 2>&1 \
	  && { cat $(TARGETS_SCRATCH)/cells.log; echo "release_targets_selftest cells: FAIL, accepted"; exit 1; } \
	  || grep -Eq '^routed_cells .* 123373 .* FAIL$$' $(TARGETS_SCRATCH)/cells.log \
	  || { cat $(TARGETS_SCRATCH)/cells.log; echo "release_targets_selftest cells: FAIL, rejected for another reason"; exit 1; }
	@echo "release_targets_selftest cells: rejected"
	@python3 scripts/release_targets.py --release 1.4 --pending $(TARGETS_SCRATCH)/listed/pending \
	  $(TARGETS_SCRATCH)/listed > $(TARGETS_SCRATCH)/listed.log 2>&1 \
	  && { cat $(TARGETS_SCRATCH)/listed.log; echo "release_targets_selftest listed: FAIL, accepted"; exit 1; } \
	  || grep -Eq '^FAIL .*: idle_share is met, so its row must go$$' $(TARGETS_SCRATCH)/listed.log \
	  || { cat $(TARGETS_SCRATCH)/listed.log; echo "release_targets_selftest listed: FAIL, rejected for another reason"; exit 1; }
	@echo "release_targets_selftest listed: rejected"
	@python3 scripts/release_targets.py --release 1.4 --pending $(TARGETS_SCRATCH)/cut/pending \
	  $(TARGETS_SCRATCH)/cut > $(TARGETS_SCRATCH)/cut.log 2>&1 \
	  && { cat $(TARGETS_SCRATCH)/cut.log; echo "release_targets_selftest cut: FAIL, accepted"; exit 1; } \
	  || grep -Eq '^FAIL .*power_idle.rpt: no power of ' $(TARGETS_SCRATCH)/cut.log \
	  || { cat $(TARGETS_SCRATCH)/cut.log; echo "release_targets_selftest cut: FAIL, rejected for another reason"; exit 1; }
	@echo "release_targets_selftest cut: rejected"
	@echo "release_targets_selftest: PASS"
