# ==============================================================================
# Makefile
# Synthesis, layout and GDS of ptpm
# ==============================================================================

BUILD  ?= build/ptpm
RTL    ?= $(sort $(wildcard rtl/*.sv))
SDC    ?= constraints/ptpm_func.sdc
STAMPS := $(BUILD)/stamps
LOGS   := $(BUILD)/logs
TIMES  := $(BUILD)/reports/stage_times.txt

include tools/tools.mk
include tools/simulation.mk
include tools/scan.mk
include tools/power.mk
include tools/equiv.mk
-include model/model.mk

# KLayout's Python module makes the GDS and the layout picture
PYTHON_EXE ?= python3

export BUILD THREADS

.DEFAULT_GOAL := place
.DELETE_ON_ERROR:
.PHONY: synth floorplan place cts route gds final check_floorplan check_chains four_state sram_enables check signoff signoff_1.2 signoff_1.0 model clean FORCE

synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/7_scan.odb
place:     $(BUILD)/9_detail_place.odb $(BUILD)/reports/9_place_summary.txt
cts:       $(BUILD)/10_cts.odb $(BUILD)/reports/10_cts_clocks.txt
route:     $(BUILD)/12_eco.odb
gds:       $(BUILD)/final.gds $(BUILD)/reports/final.png $(BUILD)/reports/13_final_clocks.txt \
           $(BUILD)/reports/13_final_clocks_shift.txt
final:     gds
model:

check_floorplan: $(BUILD)/9_detail_place.odb
	python3 scripts/check_floorplan.py $(BUILD)/9_detail_place.def

check_chains: $(BUILD)/final.def
	python3 scripts/check_floorplan.py --chains --report $(BUILD)/reports/scan_chains.txt $(BUILD)/final.def

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

SIM_MODELS := $(sort $(wildcard tb/models/*.sv))
BENCH      := tb/ptpm_tb_frames.sv tb/ptpm_tb.sv

# The enable checks are bound into every SRAM wrapper; the idle run holds them
# to no access at all after configuration
SRAM_CHECK := tb/ptpm_tb_sram_check.sv tb/ptpm_tb_sram_bind.sv

$(BUILD)/four_state/files.f: $(SIM_MODELS) $(RTL) $(BENCH)
$(BUILD)/sram_enables/files.f: $(SIM_MODELS) $(RTL) $(BENCH) $(SRAM_CHECK)
$(BUILD)/four_state/files.f $(BUILD)/sram_enables/files.f:
	@mkdir -p $(@D)
	@printf '%s\n' $^ > $@

# Arguments: check name, runs; a run passes when the simulator exits 0 and the
# bench's last line is its pass line
define simulate_runs
	@for run in $(2); do \
	  $(call FOUR_STATE,$(BUILD)/$(1)/files.f,$$run,$(BUILD)/$(1)/$$run.log) \
	    && tail -1 $(BUILD)/$(1)/$$run.log | grep -qx 'BENCH PASS' \
	    && echo "$(1) $$run: pass" \
	    || { echo "$(1) $$run: FAIL"; grep -m5 -i 'error' $(BUILD)/$(1)/$$run.log; exit 1; }; \
	done
endef

four_state: $(BUILD)/four_state/files.f
	$(call simulate_runs,four_state,$(FOUR_STATE_RUNS))

sram_enables: $(BUILD)/sram_enables/files.f
	$(call simulate_runs,sram_enables,idle workload)

# Cells that the layout adds, by kind and by unit, from the stage databases
# and the full-load workload of make power. The rule rebuilds nothing, so it
# can run on a copy of a build.
LAYOUT_CELLS ?= $(BUILD)/layout_cells

.PHONY: layout_cells
layout_cells:
	@mkdir -p $(LAYOUT_CELLS)
	@CELLS_OUT=$(LAYOUT_CELLS) $(LAYOUT) scripts/layout_cells.tcl > $(LAYOUT_CELLS)/stages.log 2>&1 \
	  || { tail -5 $(LAYOUT_CELLS)/stages.log; exit 1; }
	@CELLS_OUT=$(LAYOUT_CELLS) CELLS_ACTIVITY=$(POWER_FOLDER)/workload.vcd \
	  CELLS_WINDOW="$$(cat $(POWER_FOLDER)/workload.window)" \
	  $(LAYOUT) scripts/layout_cells_power.tcl > $(LAYOUT_CELLS)/power.log 2>&1 \
	  || { tail -5 $(LAYOUT_CELLS)/power.log; exit 1; }
	python3 scripts/layout_cells.py --build $(BUILD) --cells $(LAYOUT_CELLS)

# The landing checks, as CI runs them
check:
	scripts/check.sh

# The same checks with the whole sign-off run of release 1.3, or with that of
# release 1.2 or 1.0. Release 1.1 is an ECO that later layouts do not need,
# so its layout and whole run are left out of these targets.
signoff:
	scripts/check.sh --whole

signoff_1.2:
	SIGNOFF_CONFIG=signoff/ptpm_r12.toml scripts/check.sh --whole

signoff_1.0:
	SIGNOFF_CONFIG=signoff/ptpm.toml scripts/check.sh --whole

clean:
	rm -rf $(BUILD)

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stamp is rewritten only when the content of its inputs changes, so a stage
# reruns after an edit and never after a mere touch
define stamp
	@mkdir -p $(STAMPS)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Arguments: stage script, stage name and any environment for the script.
# Each run adds its wall time to the table of stage times.
define layout
	@mkdir -p $(LOGS) $(BUILD)/reports
	@start=$$(date +%s); \
	$(3) $(LAYOUT) flow/$(1).tcl > $(LOGS)/$(2).log 2>&1 || { tail -20 $(LOGS)/$(2).log; exit 1; }; \
	printf '%-24s %6d s\n' $(2) $$(( $$(date +%s) - start )) >> $(TIMES)
endef

FLOW_FILES = flow/setup.tcl $(TOOL_FILES)

FORCE:

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

$(STAMPS)/1_synth.sum: $(RTL) $(SDC) tools/synth.tcl $(TOOL_FILES) FORCE
	$(stamp)

$(BUILD)/1_synth.v: $(STAMPS)/1_synth.sum
	@mkdir -p $(LOGS) $(BUILD)/reports
	@start=$$(date +%s); \
	$(SYNTHESIZE) $(BUILD) $(SDC) $(RTL) > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }; \
	printf '%-24s %6d s\n' 1_synth $$(( $$(date +%s) - start )) >> $(TIMES)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

$(STAMPS)/2_floorplan.sum: $(BUILD)/1_synth.v flow/floorplan.tcl $(FLOW_FILES) FORCE
	$(stamp)

$(BUILD)/2_floorplan.odb: $(STAMPS)/2_floorplan.sum
	$(call layout,floorplan,2_floorplan)

$(STAMPS)/3_pins.sum: $(BUILD)/2_floorplan.odb flow/pins.tcl $(FLOW_FILES) FORCE
	$(stamp)

$(BUILD)/3_pins.odb: $(STAMPS)/3_pins.sum
	$(call layout,pins,3_pins)

$(STAMPS)/4_macros.sum: $(BUILD)/3_pins.odb flow/macros.tcl $(FLOW_FILES) FORCE
	$(stamp)

$(BUILD)/4_macros.odb: $(STAMPS)/4_macros.sum
	$(call layout,macros,4_macros)

$(STAMPS)/5_taps.sum: $(BUILD)/4_macros.odb flow/taps.tcl $(FLOW_FILES) FORCE
	$(stamp)

$(BUILD)/5_taps.odb: $(STAMPS)/5_taps.sum
	$(call layout,taps,5_taps)

$(STAMPS)/6_grid.sum: $(BUILD)/5_taps.odb flow/grid.tcl $(FLOW_FILES) FORCE
	$(stamp)

$(BUILD)/6_grid.odb: $(STAMPS)/6_grid.sum
	$(call layout,grid,6_grid)

$(STAMPS)/7_scan.sum: $(BUILD)/6_grid.odb flow/scan.tcl $(FLOW_FILES) FORCE
	$(stamp)

$(BUILD)/7_scan.odb: $(STAMPS)/7_scan.sum
	$(call layout,scan,7_scan)

# ------------------------------------------------------------------------------
# Placement and scan chains
# ------------------------------------------------------------------------------

$(STAMPS)/8_1_global_place.sum: $(BUILD)/7_scan.odb flow/global_place.tcl $(SDC) $(FLOW_FILES) FORCE
	$(stamp)

$(BUILD)/8_1_global_place.odb: $(STAMPS)/8_1_global_place.sum
	$(call layout,global_place,8_1_global_place)

$(STAMPS)/8_2_chains.sum: $(BUILD)/8_1_global_place.odb flow/chains.tcl $(FLOW_FILES) FORCE
	$(stamp)

$(BUILD)/8_2_chains.odb: $(STAMPS)/8_2_chains.sum
	$(call layout,chains,8_2_chains)

$(STAMPS)/9_detail_place.sum: $(BUILD)/8_2_chains.odb flow/detail_place.tcl $(SDC) $(FLOW_FILES) FORCE
	$(stamp)

$(BUILD)/9_detail_place.odb: $(STAMPS)/9_detail_place.sum
	$(call layout,detail_place,9_detail_place)

$(STAMPS)/9_place_timing.sum: $(BUILD)/9_detail_place.odb flow/place_timing.tcl $(SDC) $(FLOW_FILES) FORCE
	$(stamp)

$(BUILD)/reports/9_place_summary.txt: $(STAMPS)/9_place_timing.sum
	$(call layout,place_timing,9_place_timing)

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

$(STAMPS)/10_cts.sum: $(BUILD)/9_detail_place.odb flow/cts.tcl $(SDC) $(FLOW_FILES) FORCE
	$(stamp)

$(BUILD)/10_cts.odb: $(STAMPS)/10_cts.sum
	$(call layout,cts,10_cts)

$(STAMPS)/10_cts_clocks.sum: $(BUILD)/10_cts.odb flow/clock_report.tcl $(SDC) $(FLOW_FILES) FORCE
	$(stamp)

$(BUILD)/reports/10_cts_clocks.txt: $(STAMPS)/10_cts_clocks.sum
	$(call layout,clock_report,10_cts_clocks,STAGE=10_cts)

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

$(STAMPS)/11_global_route.sum: $(BUILD)/10_cts.odb flow/global_route.tcl $(SDC) $(FLOW_FILES) FORCE
	$(stamp)

$(BUILD)/11_global_route.odb: $(STAMPS)/11_global_route.sum
	$(call layout,global_route,11_global_route)

$(STAMPS)/12_detail_route.sum: $(BUILD)/11_global_route.odb flow/detail_route.tcl $(FLOW_FILES) FORCE
	$(stamp)

$(BUILD)/12_detail_route.odb: $(STAMPS)/12_detail_route.sum
	$(call layout,detail_route,12_detail_route)

# Repair on extracted wires, with the changed nets routed again
$(STAMPS)/12_eco.sum: $(BUILD)/12_detail_route.odb flow/eco.tcl $(SDC) $(FLOW_FILES) FORCE
	$(stamp)

$(BUILD)/12_eco.odb: $(STAMPS)/12_eco.sum
	$(call layout,eco,12_eco)

# ------------------------------------------------------------------------------
# Final layout, GDS and picture
# ------------------------------------------------------------------------------

$(STAMPS)/13_final.sum: $(BUILD)/12_eco.odb flow/final.tcl $(SDC) $(FLOW_FILES) FORCE
	$(stamp)

$(BUILD)/final.def: $(STAMPS)/13_final.sum
	$(call layout,final,13_final)

$(STAMPS)/13_final_clocks.sum: $(BUILD)/final.def flow/clock_report.tcl $(SDC) $(FLOW_FILES) FORCE
	$(stamp)

$(BUILD)/reports/13_final_clocks.txt: $(STAMPS)/13_final_clocks.sum
	$(call layout,clock_report,13_final_clocks,STAGE=13_final)

$(STAMPS)/13_final_clocks_shift.sum: $(BUILD)/final.def flow/clock_report.tcl constraints/ptpm_shift.sdc $(FLOW_FILES) FORCE
	$(stamp)

$(BUILD)/reports/13_final_clocks_shift.txt: $(STAMPS)/13_final_clocks_shift.sum
	$(call layout,clock_report,13_final_clocks_shift,STAGE=13_final MODE=shift)

$(STAMPS)/final_gds.sum: $(BUILD)/final.def flow/stream.py FORCE
	$(stamp)

$(BUILD)/final.gds: $(STAMPS)/final_gds.sum
	$(PYTHON_EXE) flow/stream.py $(BUILD)/final.def $@ > $(LOGS)/final_gds.log 2>&1 || (tail -20 $(LOGS)/final_gds.log; exit 1)

$(STAMPS)/final_picture.sum: $(BUILD)/final.gds flow/picture.py FORCE
	$(stamp)

$(BUILD)/reports/final.png: $(STAMPS)/final_picture.sum
	$(PYTHON_EXE) flow/picture.py $(BUILD)/final.gds $@ > $(LOGS)/final_picture.log 2>&1 || (tail -20 $(LOGS)/final_picture.log; exit 1)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

include flow/views.mk
include flow/eco.mk
include flow/eco_release.mk
include flow/r12.mk
include flow/breakdown.mk
include flow/checks12.mk
include flow/r13.mk
include flow/r14.mk
