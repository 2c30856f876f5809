# ==============================================================================
# views.mk
# Hand-off views of the routed block
# ==============================================================================

VIEWS        := $(BUILD)/views
VIEW_CORNERS := slow fast typical
VIEW_LAYOUT  := $(VIEWS)/ptpm.lef $(VIEWS)/ptpm.v $(VIEWS)/ptpm.spef
VIEW_TIMING  := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/ptpm_$(corner).lib)
VIEW_SDC     := $(VIEWS)/ptpm_func.sdc $(VIEWS)/ptpm_shift.sdc $(VIEWS)/ptpm_func_model.sdc

.PHONY: views check_views

views: $(VIEW_LAYOUT) $(VIEW_TIMING) $(VIEW_SDC) $(VIEWS)/ptpm.gds

check_views: views
	python3 scripts/check_views.py $(VIEWS) --netlist $(BUILD)/final.v

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

$(VIEWS)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# The timing model counts the input driver into every arc, so its
# constraints are the functional ones without set_driving_cell
$(VIEWS)/ptpm_func_model.sdc: constraints/ptpm_func.sdc
	@mkdir -p $(@D)
	sed -e 's/^# ptpm_func\.sdc$$/# ptpm_func_model.sdc/' -e '/^set_driving_cell /d' $< > $@
	@! grep -q set_driving_cell $@ || { echo "set_driving_cell left in $@"; rm $@; exit 1; }

# ------------------------------------------------------------------------------
# Abstract, netlist, parasitics and timing models
# ------------------------------------------------------------------------------

# The routed database is written by the final stage and has no rule of its
# own, so these views take it as found and never start the flow
$(STAMPS)/views_layout.sum: $(BUILD)/13_final.odb flow/views.tcl $(FLOW_FILES) FORCE
	$(stamp)

$(STAMPS)/views_timing.sum: $(BUILD)/13_final.odb $(VIEWS)/ptpm_func_model.sdc flow/views.tcl $(FLOW_FILES) FORCE
	$(stamp)

$(VIEW_LAYOUT) &: $(STAMPS)/views_layout.sum
	$(call layout,views,views_physical,VIEW=physical)

$(VIEWS)/ptpm_%.lib: $(STAMPS)/views_timing.sum
	$(call layout,views,views_$*,VIEW=$*)

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# A link, so that the view follows every new merge. Naming final.gds as a
# prerequisite would bring in its stamps, and with them the whole flow.
$(VIEWS)/ptpm.gds:
	@test -s $(BUILD)/final.gds || { echo "no $(BUILD)/final.gds: make gds first"; exit 1; }
	@mkdir -p $(@D)
	ln -sfn ../final.gds $@
