# ==============================================================================
# r12.mk
# Release 1.2 layout of the release 1.1 netlist
# ==============================================================================

# Release 1.2 has its own folder and stage scripts, which the release 1.0
# stages and the release 1.1 ECO never read. The reports, power and views
# share the release 1.0 scripts, so that both releases are measured alike.
R12_BUILD ?= build/r12
R12_FLOW  ?= flow/r12
R12_FILES := $(R12_FLOW)/setup.tcl tools/tools.mk tools/hooks_r12.tcl
R12_HOLD   = -o $(R12_BUILD)/final.def -o $(R12_BUILD)/13_final.odb -o $(R12_BUILD)/final.v

.PHONY: r12 r12_netlist r12_place r12_cts r12_route r12_gds r12_power r12_clocks r12_views r12_check_views

r12:
	@$(MAKE) --no-print-directory r12_netlist
	@$(MAKE) --no-print-directory r12_gds

# The netlist is the reference synthesis of release 1.1, taken over by content
r12_netlist: eco_synth
	@mkdir -p $(R12_BUILD)/reports
	@cmp -s $(ECO_SYNTH)/1_synth.v $(R12_BUILD)/1_synth.v || cp $(ECO_SYNTH)/1_synth.v $(R12_BUILD)/1_synth.v
	@cp $(ECO_SYNTH)/reports/synth_results.txt $(R12_BUILD)/reports/synth_results.txt

r12_place: $(R12_BUILD)/9_detail_place.odb $(R12_BUILD)/reports/9_place_summary.txt
r12_cts:   $(R12_BUILD)/10_cts.odb $(R12_BUILD)/reports/10_cts_clocks.txt
r12_route: $(R12_BUILD)/12_arrival.odb
r12_gds:   $(R12_BUILD)/final.gds $(R12_BUILD)/reports/final.png $(R12_BUILD)/reports/13_final_clocks.txt \
           $(R12_BUILD)/reports/13_final_clocks_shift.txt

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# Runs of the release 1.0 rules on the release 1.2 folder (power, views) see
# none of the rules below, so that each file there keeps one recipe
ifneq ($(abspath $(BUILD)),$(abspath $(R12_BUILD)))

define r12_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Arguments: script, stage name, environment, script folder
define r12_layout
	@mkdir -p $(R12_BUILD)/logs $(R12_BUILD)/reports
	@start=$$(date +%s); \
	BUILD=$(R12_BUILD) $(3) $(LAYOUT) $(or $(4),$(R12_FLOW))/$(1).tcl > $(R12_BUILD)/logs/$(2).log 2>&1 \
	  || { tail -20 $(R12_BUILD)/logs/$(2).log; exit 1; }; \
	printf '%-24s %6d s\n' $(2) $$(( $$(date +%s) - start )) >> $(R12_BUILD)/reports/stage_times.txt
endef

# Arguments: stage, script, input, other inputs
define r12_stage
$(R12_BUILD)/stamps/$(1).sum: $(3) $(R12_FLOW)/$(2).tcl $(R12_FILES) $(4) FORCE
	$$(r12_stamp)

$(R12_BUILD)/$(1).odb: $(R12_BUILD)/stamps/$(1).sum
	$$(call r12_layout,$(2),$(1))
endef

$(eval $(call r12_stage,2_floorplan,floorplan,$(R12_BUILD)/1_synth.v))
$(eval $(call r12_stage,3_pins,pins,$(R12_BUILD)/2_floorplan.odb))
$(eval $(call r12_stage,4_macros,macros,$(R12_BUILD)/3_pins.odb))
$(eval $(call r12_stage,5_taps,taps,$(R12_BUILD)/4_macros.odb))
$(eval $(call r12_stage,6_grid,grid,$(R12_BUILD)/5_taps.odb))
$(eval $(call r12_stage,7_scan,scan,$(R12_BUILD)/6_grid.odb))
$(eval $(call r12_stage,8_1_global_place,global_place,$(R12_BUILD)/7_scan.odb,$(SDC)))
$(eval $(call r12_stage,8_2_chains,chains,$(R12_BUILD)/8_1_global_place.odb))
$(eval $(call r12_stage,9_detail_place,detail_place,$(R12_BUILD)/8_2_chains.odb,$(SDC)))
$(eval $(call r12_stage,10_cts,cts,$(R12_BUILD)/9_detail_place.odb,$(SDC)))
$(eval $(call r12_stage,11_global_route,global_route,$(R12_BUILD)/10_cts.odb,$(SDC)))
$(eval $(call r12_stage,12_detail_route,detail_route,$(R12_BUILD)/11_global_route.odb))
$(eval $(call r12_stage,12_eco,eco,$(R12_BUILD)/12_detail_route.odb,$(SDC)))
$(eval $(call r12_stage,12_arrival,arrival,$(R12_BUILD)/12_eco.odb,$(SDC)))

$(R12_BUILD)/stamps/13_final.sum: $(R12_BUILD)/12_arrival.odb $(R12_FLOW)/final.tcl $(R12_FILES) $(SDC) FORCE
	$(r12_stamp)

$(R12_BUILD)/final.def: $(R12_BUILD)/stamps/13_final.sum
	$(call r12_layout,final,13_final)

$(R12_BUILD)/13_final.odb $(R12_BUILD)/final.v: $(R12_BUILD)/final.def ;

# ------------------------------------------------------------------------------
# Reports, GDS and picture, by the release 1.0 scripts
# ------------------------------------------------------------------------------

$(R12_BUILD)/stamps/9_place_timing.sum: $(R12_BUILD)/9_detail_place.odb flow/place_timing.tcl $(SDC) $(FLOW_FILES) FORCE
	$(r12_stamp)

$(R12_BUILD)/reports/9_place_summary.txt: $(R12_BUILD)/stamps/9_place_timing.sum
	$(call r12_layout,place_timing,9_place_timing,,flow)

$(R12_BUILD)/stamps/10_cts_clocks.sum: $(R12_BUILD)/10_cts.odb flow/clock_report.tcl $(SDC) $(FLOW_FILES) FORCE
	$(r12_stamp)

$(R12_BUILD)/reports/10_cts_clocks.txt: $(R12_BUILD)/stamps/10_cts_clocks.sum
	$(call r12_layout,clock_report,10_cts_clocks,STAGE=10_cts,flow)

$(R12_BUILD)/stamps/13_final_clocks.sum: $(R12_BUILD)/final.def flow/clock_report.tcl $(SDC) $(FLOW_FILES) FORCE
	$(r12_stamp)

$(R12_BUILD)/reports/13_final_clocks.txt: $(R12_BUILD)/stamps/13_final_clocks.sum
	$(call r12_layout,clock_report,13_final_clocks,STAGE=13_final,flow)

$(R12_BUILD)/stamps/13_final_clocks_shift.sum: $(R12_BUILD)/final.def flow/clock_report.tcl constraints/ptpm_shift.sdc $(FLOW_FILES) FORCE
	$(r12_stamp)

$(R12_BUILD)/reports/13_final_clocks_shift.txt: $(R12_BUILD)/stamps/13_final_clocks_shift.sum
	$(call r12_layout,clock_report,13_final_clocks_shift,STAGE=13_final MODE=shift,flow)

$(R12_BUILD)/stamps/final_gds.sum: $(R12_BUILD)/final.def flow/stream.py FORCE
	$(r12_stamp)

$(R12_BUILD)/final.gds: $(R12_BUILD)/stamps/final_gds.sum
	$(PYTHON_EXE) flow/stream.py $(R12_BUILD)/final.def $@ > $(R12_BUILD)/logs/final_gds.log 2>&1 \
	  || (tail -20 $(R12_BUILD)/logs/final_gds.log; exit 1)

$(R12_BUILD)/stamps/final_picture.sum: $(R12_BUILD)/final.gds flow/picture.py FORCE
	$(r12_stamp)

$(R12_BUILD)/reports/final.png: $(R12_BUILD)/stamps/final_picture.sum
	$(PYTHON_EXE) flow/picture.py $(R12_BUILD)/final.gds $@ > $(R12_BUILD)/logs/final_picture.log 2>&1 \
	  || (tail -20 $(R12_BUILD)/logs/final_picture.log; exit 1)

endif

# ------------------------------------------------------------------------------
# Equivalence of the routed netlist
# ------------------------------------------------------------------------------

.PHONY: r12_equiv

# Against the patched RTL, register by register through the reference
# synthesis that the layout started from
r12_equiv: r12_netlist $(R12_BUILD)/final.v
	THREADS=$(ECO_EQUIV_THREADS) tools/equiv.sh routed $(R12_BUILD)/final.v $(R12_BUILD)/1_synth.v \
	  $(ECO_HINTS) $(R12_BUILD)/equiv $$(ls $(ECO_SOURCE)/rtl/*.sv | sort)

# ------------------------------------------------------------------------------
# Scan shift of the routed netlist
# ------------------------------------------------------------------------------

.PHONY: r12_scan_shift

# The chains keep the order of the placement stitch, and the routed netlist
# with its hold cells is shifted through the chain list traced on the routed DEF
r12_scan_shift: $(R12_BUILD)/final.v
	python3 scripts/check_floorplan.py --above-only --chains --report $(R12_BUILD)/reports/scan_chains.txt \
	  $(R12_BUILD)/final.def > $(R12_BUILD)/reports/scan_chains_check.txt
	THREADS=$(THREADS) tools/scan_shift.sh $(R12_BUILD)/final.v $(R12_BUILD)/reports/scan_chains.txt $(R12_BUILD)/scan_shift

# ------------------------------------------------------------------------------
# Power, clocks and views as for release 1.1
# ------------------------------------------------------------------------------

# The activity and the database are held as found for the power rules, which
# then see nothing newer than an earlier report, so the reports go first
r12_power: $(ECO_SOURCE)/tools/power_activity.sh
	$(call eco_activity,$(R12_BUILD)/final.v,$(R12_BUILD)/power)
	@rm -f $(foreach run,$(ECO_RUNS),$(R12_BUILD)/reports/power_$(run).rpt)
	@$(MAKE) --no-print-directory power BUILD=$(R12_BUILD) $(R12_HOLD) \
	  $(foreach run,$(ECO_RUNS),-o $(R12_BUILD)/power/$(run).vcd)

r12_clocks: $(R12_BUILD)/reports/13_final_clocks.txt $(R12_BUILD)/reports/13_final_clocks_shift.txt
	python3 scripts/check_clocks.py $^

r12_views:
	@$(MAKE) --no-print-directory views BUILD=$(R12_BUILD) $(R12_HOLD)

# The slow model's rpt_tvalid arc stands in signoff/pending. The self-test
# runs first, because the check then fails as listed and stops make.
r12_check_views: R12_VIEW_LISTED = slow rpt_tvalid late 346.47 349.80
r12_check_views:
	@$(MAKE) --no-print-directory check_views_selftest BUILD=$(R12_BUILD) $(R12_HOLD) VIEW_LISTED="$(R12_VIEW_LISTED)"
	@$(MAKE) --no-print-directory check_views BUILD=$(R12_BUILD) $(R12_HOLD) VIEW_LISTED="$(R12_VIEW_LISTED)"
