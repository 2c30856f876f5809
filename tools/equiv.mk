# ==============================================================================
# equiv.mk
# Equivalence of the netlists against the RTL
# ==============================================================================

.PHONY: equiv equiv_synth

NETLIST ?= $(BUILD)/final.v
HINTS   ?= $(BUILD)/1_synth_hints

# The synthesized netlist that the layout started from, checked register by
# register before the RTL; none for a routed netlist of another build
LAYOUT_SOURCE ?= $(BUILD)/1_synth.v

# The final stage writes the netlist beside its DEF
$(BUILD)/final.v: $(BUILD)/final.def

# Routed netlist, with scan_en held low and scan_out left out
equiv: $(NETLIST) $(BUILD)/1_synth.v tools/equiv.sh
	THREADS=$(THREADS) tools/equiv.sh routed $(NETLIST) $(LAYOUT_SOURCE) $(HINTS) $(BUILD)/equiv $(RTL)

# Synthesized netlist, every port compared
equiv_synth: $(BUILD)/1_synth.v tools/equiv.sh
	THREADS=$(THREADS) tools/equiv.sh synthesized $(BUILD)/1_synth.v $(HINTS) $(BUILD)/equiv_synth $(RTL)
