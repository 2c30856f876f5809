# ==============================================================================
# views.mk
# Hand-off views of the routed block
# ==============================================================================

VIEWS        := $(BUILD)/views
VIEW_CORNERS := slow fast typical
VIEW_LAYOUT  := $(VIEWS)/ptpm.lef $(VIEWS)/ptpm.v $(VIEWS)/ptpm.spef
VIEW_TIMING  := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/ptpm_$(corner).lib)
VIEW_SDC     := $(VIEWS)/ptpm_func.sdc $(VIEWS)/ptpm_shift.sdc $(VIEWS)/ptpm_func_model.sdc

VIEW_CHECK         := $(BUILD)/views_check
VIEW_CHECK_MODES   := func shift
VIEW_CHECK_CORNERS := slow fast
VIEW_CHECK_SLACK   := $(foreach mode,$(VIEW_CHECK_MODES),$(foreach corner,$(VIEW_CHECK_CORNERS), \
                        $(foreach kind,block resolved handoff,$(VIEW_CHECK)/$(kind)_$(mode)_$(corner).txt)))
VIEW_CHECK_MODEL   := $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECK)/model_$(corner).txt)

# Model arc that may fail, as CORNER PORT ARC MODEL BLOCK
VIEW_LISTED ?=
VIEW_CHECK_RUN = python3 scripts/check_views.py --netlist $(BUILD)/final.v --logs $(LOGS) \
                   $(if $(VIEW_LISTED),--listed $(VIEW_LISTED))

.PHONY: views view_reports check_views check_views_selftest

views: $(VIEW_LAYOUT) $(VIEW_TIMING) $(VIEW_SDC) $(VIEWS)/ptpm.gds

# The timing sessions run side by side, one thread each
view_reports: views
	@$(MAKE) --no-print-directory -j $(THREADS) THREADS=1 $(VIEW_CHECK_SLACK) $(VIEW_CHECK_MODEL)

# Make turns every failed recipe into its own exit 2, so the check's code is
# kept in exit_code for the landing check, where 3 marks the listed arc alone
check_views: view_reports
	@rm -f $(VIEW_CHECK)/exit_code
	$(VIEW_CHECK_RUN) $(VIEWS) --timing $(VIEW_CHECK); \
	  status=$$?; echo $$status > $(VIEW_CHECK)/exit_code; exit $$status

# ------------------------------------------------------------------------------
# Routed database
# ------------------------------------------------------------------------------

# The power rules give 13_final.odb a rule of its own, which would bring in
# the stamps of the whole flow. The views take the database as found, so it
# is hashed here and never named as a prerequisite.
$(STAMPS)/views_routed.sum: FORCE
	@test -s $(BUILD)/13_final.odb || { echo "no $(BUILD)/13_final.odb: make gds first"; exit 1; }
	@mkdir -p $(STAMPS)
	@sha256sum $(BUILD)/13_final.odb > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Sign-off's constraints take their port delays from a procedure of the
# sign-off installation, which an integrator does not have, so each mode is
# read on the routed layout and written back with every delay resolved
$(STAMPS)/views_sdc_%.sum: $(STAMPS)/views_routed.sum constraints/ptpm_%.sdc flow/views.tcl $(FLOW_FILES) FORCE
	$(stamp)

$(VIEWS)/ptpm_func.sdc $(VIEWS)/ptpm_shift.sdc: $(VIEWS)/ptpm_%.sdc: $(STAMPS)/views_sdc_%.sum
	$(call layout,views,views_sdc_$*,VIEW=sdc MODE=$*)

# The timing model counts the input driver into every arc, so its
# constraints are the functional ones without set_driving_cell
$(VIEWS)/ptpm_func_model.sdc: $(VIEWS)/ptpm_func.sdc
	{ echo "# ptpm_func.sdc with the input drivers taken out, for the timing models"; sed '/^set_driving_cell /d' $<; } > $@
	@! grep -q set_driving_cell $@ || { echo "set_driving_cell left in $@"; rm $@; exit 1; }

# ------------------------------------------------------------------------------
# Abstract, netlist, parasitics and timing models
# ------------------------------------------------------------------------------

$(STAMPS)/views_layout.sum: $(STAMPS)/views_routed.sum flow/views.tcl $(FLOW_FILES) FORCE
	$(stamp)

$(STAMPS)/views_timing.sum: $(STAMPS)/views_routed.sum $(VIEWS)/ptpm_func_model.sdc flow/views.tcl $(FLOW_FILES) FORCE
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

# ------------------------------------------------------------------------------
# Timing of the views against the block's own
# ------------------------------------------------------------------------------

VIEW_CHECK_FILES := flow/views_block.tcl flow/views_groups.tcl tools/views_hooks.tcl $(FLOW_FILES)

# Stems are MODE_CORNER
view_mode   = $(word 1,$(subst _, ,$*))
view_corner = $(word 2,$(subst _, ,$*))

# The router on the routed database, with sign-off's constraints (block) and
# with the hand-off ones (resolved)
$(VIEW_CHECK)/block_%.txt: $(STAMPS)/views_routed.sum constraints/ptpm_func.sdc constraints/ptpm_shift.sdc $(VIEW_CHECK_FILES)
	$(call layout,views_block,views_block_$*,CHECK=slack CONSTRAINTS=original MODE=$(view_mode) CORNER=$(view_corner) OUT=$@)

$(VIEW_CHECK)/resolved_%.txt: $(STAMPS)/views_routed.sum $(VIEWS)/ptpm_func.sdc $(VIEWS)/ptpm_shift.sdc $(VIEW_CHECK_FILES)
	$(call layout,views_block,views_resolved_$*,CHECK=slack CONSTRAINTS=handoff MODE=$(view_mode) CORNER=$(view_corner) OUT=$@)

$(VIEW_CHECK)/model_%.txt: $(STAMPS)/views_routed.sum $(VIEWS)/ptpm_func_model.sdc $(VIEW_CHECK_FILES)
	$(call layout,views_block,views_model_$*,CHECK=model CORNER=$* OUT=$@)

# The hand-off views in a plain timer, which reads nothing of the flow
$(VIEW_CHECK)/handoff_%.txt: $(VIEW_LAYOUT) $(VIEWS)/ptpm_func.sdc $(VIEWS)/ptpm_shift.sdc flow/views_handoff.tcl flow/views_groups.tcl
	@mkdir -p $(LOGS) $(BUILD)/reports
	@start=$$(date +%s); \
	VIEWS=$(VIEWS) MODE=$(view_mode) CORNER=$(view_corner) OUT=$@ sta -no_splash -exit -threads $(THREADS) \
	  flow/views_handoff.tcl > $(LOGS)/views_handoff_$*.log 2>&1 || { tail -20 $(LOGS)/views_handoff_$*.log; exit 1; }; \
	printf '%-24s %6d s\n' views_handoff_$* $$(( $$(date +%s) - start )) >> $(TIMES)

# ------------------------------------------------------------------------------
# Listed arc
# ------------------------------------------------------------------------------

# Each case is a folder of links to the real views and reports with one fault
# put in. The check must exit 1 on it and print the lines given, so a crash or
# the listed arc's exit 3 fails the case. The other arc's port must be one
# that the model reports probe, because the model check reads no other.
VIEW_SELFTEST      := $(BUILD)/views_selftest
VIEW_SELFTEST_PORT ?= cfg_tready
view_listed_corner  = $(word 1,$(VIEW_LISTED))
view_listed_port    = $(word 2,$(VIEW_LISTED))
view_listed_side    = $(word 3,$(VIEW_LISTED))
view_listed_model   = ptpm_$(view_listed_corner).lib

# Arguments: case
define view_case
	@rm -rf $(VIEW_SELFTEST)/$(1)
	@mkdir -p $(VIEW_SELFTEST)/$(1)/views $(VIEW_SELFTEST)/$(1)/timing
	@ln -s $(abspath $(VIEWS))/* $(VIEW_SELFTEST)/$(1)/views/
	@ln -s $(abspath $(VIEW_CHECK))/* $(VIEW_SELFTEST)/$(1)/timing/
endef

# Arguments: case, port, ps added to the late or early clock-to-output arcs
# of the port in the listed corner's model
define view_shift
	@rm $(VIEW_SELFTEST)/$(1)/views/$(view_listed_model)
	@awk -v pin='pin("$(2)")' -v early=$(if $(filter early,$(view_listed_side)),1,0) -v offset=$(3) ' \
	  function shift(line,  out) { \
	    out = ""; \
	    while (match(line, /-?[0-9]+(\.[0-9]+)?/)) { \
	      out = out substr(line, 1, RSTART - 1) sprintf("%.2f", substr(line, RSTART, RLENGTH) + offset); \
	      line = substr(line, RSTART + RLENGTH) \
	    } \
	    return out line \
	  } \
	  /^    [a-z_]+\(/ { inside = index($$0, pin) > 0 } \
	  /^      timing\(\)/ { marked = 0 } \
	  /^        sdf_cond/ { marked = 1 } \
	  /^        cell_(rise|fall)\(/ { table = inside && marked == early } \
	  /^        }/ { table = 0 } \
	  table && /^ (values\()?"/ { $$0 = shift($$0) } \
	  { print }' \
	  $(VIEWS)/$(view_listed_model) > $(VIEW_SELFTEST)/$(1)/views/$(view_listed_model)
endef

# Arguments: case, lines the log must hold, as extended expressions
define view_reject
	@status=0; $(VIEW_CHECK_RUN) $(VIEW_SELFTEST)/$(1)/views --timing $(VIEW_SELFTEST)/$(1)/timing \
	  > $(VIEW_SELFTEST)/$(1).log 2>&1 || status=$$?; \
	grep -E '^(FAIL|LISTED) ' $(VIEW_SELFTEST)/$(1).log | sed 's/^/$(1): /'; \
	[ $$status -eq 1 ] || { echo "check_views_selftest $(1): FAIL, exit $$status"; exit 1; }; \
	for line in $(2); do \
	  grep -Eq "$$line" $(VIEW_SELFTEST)/$(1).log \
	    || { echo "check_views_selftest $(1): FAIL, no line $$line"; exit 1; }; \
	done
	@echo "check_views_selftest $(1): rejected"
endef

check_views_selftest: view_reports
	@test -n "$(VIEW_LISTED)" || { echo "check_views_selftest: no VIEW_LISTED"; exit 1; }
	$(call view_case,other_arc)
	$(call view_shift,other_arc,$(VIEW_SELFTEST_PORT),20)
	$(call view_reject,other_arc,'^FAIL $(view_listed_model): $(VIEW_SELFTEST_PORT) $(view_listed_side) ' '^LISTED $(view_listed_model): ')
	$(call view_case,passes)
	$(call view_shift,passes,$(view_listed_port),1)
	$(call view_reject,passes,'^FAIL $(view_listed_model): $(view_listed_port) .* listed as ')
	$(call view_case,moved)
	$(call view_shift,moved,$(view_listed_port),-0.5)
	$(call view_reject,moved,'^FAIL $(view_listed_model): $(view_listed_port) .* listed as ')
	$(call view_case,missing_view)
	@rm $(VIEW_SELFTEST)/missing_view/views/ptpm.spef
	$(call view_reject,missing_view,'^FAIL ptpm.spef: missing$$')
	$(call view_case,unread_report)
	@rm $(VIEW_SELFTEST)/unread_report/timing/model_$(view_listed_corner).txt
	@sed '$$d' $(VIEW_CHECK)/model_$(view_listed_corner).txt > $(VIEW_SELFTEST)/unread_report/timing/model_$(view_listed_corner).txt
	$(call view_reject,unread_report,'^FAIL model_$(view_listed_corner).txt: no end line' '^FAIL listed arc .* not reached$$')
	@echo "check_views_selftest: PASS"
