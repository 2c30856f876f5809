# ==============================================================================
# eco_layout.mk
# Release 1.1 set fold on the routed release 1.0 layout
# ==============================================================================

ECO_LAYOUT := $(ECO_BUILD)/layout
ECO_STAMPS := $(ECO_LAYOUT)/stamps
ECO_FILES   = flow/eco_setup.tcl $(FLOW_FILES)

# Routed release 1.0 database before fill, kept up to date by its own rules
ECO_START_DB := build/ptpm/12_eco.odb

ECO_EQUIV_THREADS ?= 4

.PHONY: eco_layout eco_equiv eco_equiv_final

# Runs of the release 1.0 rules on the ECO folder (views, clock reports) see
# none of the rules below, so that each file there keeps one recipe
ifneq ($(abspath $(BUILD)),$(abspath $(ECO_LAYOUT)))

eco_layout: eco_synth $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/reports/final.png

# The stage macros log into the ECO folder, and each stage gets the folder in
# its environment. The values are private, so the release 1.0 stages that the
# start depends on keep their own folder.
$(ECO_LAYOUT)/%: private BUILD  = $(ECO_LAYOUT)
$(ECO_LAYOUT)/%: private STAMPS = $(ECO_STAMPS)
$(ECO_LAYOUT)/%: private LOGS   = $(ECO_LAYOUT)/logs
$(ECO_LAYOUT)/%: private TIMES  = $(ECO_LAYOUT)/reports/stage_times.txt

# ------------------------------------------------------------------------------
# Start, netlist and placement
# ------------------------------------------------------------------------------

$(ECO_STAMPS)/eco_start.sum: $(ECO_START_DB) flow/eco_start.tcl $(SDC) $(ECO_FILES) FORCE
	$(stamp)

$(ECO_LAYOUT)/eco_start.odb: $(ECO_STAMPS)/eco_start.sum
	$(call layout,eco_start,eco_start,BUILD=$(ECO_LAYOUT) ECO_START_DB=$(ECO_START_DB))

$(ECO_LAYOUT)/start.def: $(ECO_LAYOUT)/eco_start.odb

$(ECO_STAMPS)/eco_netlist.sum: $(ECO_LAYOUT)/eco_start.odb flow/eco_netlist.tcl $(ECO_FILES) FORCE
	$(stamp)

$(ECO_LAYOUT)/eco_netlist.odb: $(ECO_STAMPS)/eco_netlist.sum
	$(call layout,eco_netlist,eco_netlist,BUILD=$(ECO_LAYOUT))

$(ECO_LAYOUT)/eco_netlist.v $(ECO_LAYOUT)/eco_netlist.def: $(ECO_LAYOUT)/eco_netlist.odb

$(ECO_STAMPS)/eco_place.sum: $(ECO_LAYOUT)/eco_netlist.odb flow/eco_place.tcl $(ECO_FILES) FORCE
	$(stamp)

$(ECO_LAYOUT)/eco_place.odb: $(ECO_STAMPS)/eco_place.sum
	$(call layout,eco_place,eco_place,BUILD=$(ECO_LAYOUT))

# ------------------------------------------------------------------------------
# Routing and repair
# ------------------------------------------------------------------------------

$(ECO_STAMPS)/eco_route.sum: $(ECO_LAYOUT)/eco_place.odb flow/eco_route.tcl $(SDC) $(ECO_FILES) FORCE
	$(stamp)

$(ECO_LAYOUT)/eco_route.odb: $(ECO_STAMPS)/eco_route.sum
	$(call layout,eco_route,eco_route,BUILD=$(ECO_LAYOUT))

$(ECO_STAMPS)/eco_repair.sum: $(ECO_LAYOUT)/eco_route.odb flow/eco_repair.tcl $(SDC) $(ECO_FILES) FORCE
	$(stamp)

$(ECO_LAYOUT)/eco_repair.odb: $(ECO_STAMPS)/eco_repair.sum
	$(call layout,eco_repair,eco_repair,BUILD=$(ECO_LAYOUT))

# ------------------------------------------------------------------------------
# Final layout, GDS and picture
# ------------------------------------------------------------------------------

$(ECO_STAMPS)/13_final.sum: $(ECO_LAYOUT)/eco_repair.odb flow/eco_final.tcl $(SDC) $(ECO_FILES) FORCE
	$(stamp)

$(ECO_LAYOUT)/final.def: $(ECO_STAMPS)/13_final.sum
	$(call layout,eco_final,13_final,BUILD=$(ECO_LAYOUT))

$(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/13_final.odb $(ECO_LAYOUT)/reports/eco.txt: $(ECO_LAYOUT)/final.def

$(ECO_STAMPS)/final_gds.sum: $(ECO_LAYOUT)/final.def flow/stream.py FORCE
	$(stamp)

$(ECO_LAYOUT)/final.gds: $(ECO_STAMPS)/final_gds.sum
	$(PYTHON_EXE) flow/stream.py $(ECO_LAYOUT)/final.def $@ > $(ECO_LAYOUT)/logs/final_gds.log 2>&1 \
	  || (tail -20 $(ECO_LAYOUT)/logs/final_gds.log; exit 1)

$(ECO_STAMPS)/final_picture.sum: $(ECO_LAYOUT)/final.gds flow/picture.py FORCE
	$(stamp)

$(ECO_LAYOUT)/reports/final.png: $(ECO_STAMPS)/final_picture.sum
	$(PYTHON_EXE) flow/picture.py $(ECO_LAYOUT)/final.gds $@ > $(ECO_LAYOUT)/logs/final_picture.log 2>&1 \
	  || (tail -20 $(ECO_LAYOUT)/logs/final_picture.log; exit 1)

endif

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The patched netlist, and later the routed one, register by register against
# the reference synthesis of the patched RTL, then against that RTL. The RTL
# job takes the hints of the reference synthesis. With those of release 1.0 it
# found no relation between the registers within its budget.
ECO_HINTS ?= $(ECO_SYNTH)/1_synth_hints

eco_equiv: eco_synth $(ECO_LAYOUT)/eco_netlist.v
	THREADS=$(ECO_EQUIV_THREADS) tools/equiv.sh routed $(ECO_LAYOUT)/eco_netlist.v $(ECO_SYNTH)/1_synth.v \
	  $(ECO_HINTS) $(ECO_BUILD)/equiv_netlist $$(ls $(ECO_SOURCE)/rtl/*.sv | sort)

eco_equiv_final: eco_synth $(ECO_LAYOUT)/final.v
	THREADS=$(ECO_EQUIV_THREADS) tools/equiv.sh routed $(ECO_LAYOUT)/final.v $(ECO_SYNTH)/1_synth.v \
	  $(ECO_HINTS) $(ECO_BUILD)/equiv_final $$(ls $(ECO_SOURCE)/rtl/*.sv | sort)
