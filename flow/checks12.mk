# ==============================================================================
# checks12.mk
# Release guards: clock arrival and release checksums
# ==============================================================================

CLOCKS_REFERENCE ?= build/r12
CLOCKS_LAYOUT    ?= build/r14
CLOCKS_NAMES     ?= 1.2,1.4
CLOCKS_CASES     := tests/cases/compare_clocks
CHECKS12         := build/checks12

.PHONY: compare_clocks compare_clocks_selftest release_defs release_defs_selftest

# ------------------------------------------------------------------------------
# Clock arrival against the reference release
# ------------------------------------------------------------------------------

compare_clocks:
	python3 scripts/compare_clocks.py --names $(CLOCKS_NAMES) $(CLOCKS_REFERENCE) $(CLOCKS_LAYOUT)

# Arguments: case name, reference, bad copy, line the rejection must print.
# The tool must exit nonzero and name the fault, so a crash is no pass.
define reject_clocks
	@python3 scripts/compare_clocks.py --judge-tree $(CLOCKS_CASES)/$(2) $(CLOCKS_CASES)/$(3) > $(CHECKS12)/compare_clocks/$(1).log 2>&1 \
	  && { cat $(CHECKS12)/compare_clocks/$(1).log; echo "compare_clocks_selftest $(1): FAIL, accepted"; exit 1; } \
	  || grep -Eq '$(4)' $(CHECKS12)/compare_clocks/$(1).log \
	  || { cat $(CHECKS12)/compare_clocks/$(1).log; echo "compare_clocks_selftest $(1): FAIL, rejected for another reason"; exit 1; }
	@grep -E '$(4)' $(CHECKS12)/compare_clocks/$(1).log
	@echo "compare_clocks_selftest $(1): rejected"
endef

compare_clocks_selftest:
	@mkdir -p $(CHECKS12)/compare_clocks
	@python3 scripts/compare_clocks.py $(CLOCKS_CASES)/clocks_1.1.txt $(CLOCKS_CASES)/clocks_1.1.txt \
	  > $(CHECKS12)/compare_clocks/same.log 2>&1 \
	  || { cat $(CHECKS12)/compare_clocks/same.log; echo "compare_clocks_selftest same: FAIL, rejected"; exit 1; }
	@echo "compare_clocks_selftest same: accepted"
	$(call reject_clocks,shifted,clocks_1.1.txt,clocks_shifted.txt,^clk_core +typical +report mean .* FAIL$$)
	$(call reject_clocks,truncated,clocks_1.1.txt,clocks_truncated.txt,^FAIL .*clocks_truncated.txt: line [0-9]+:)
	$(call reject_clocks,sdc_shifted,func_1.1.sdc,func_shifted.sdc,^clk_host +fast +func SDC midpoint .* FAIL$$)
	$(call reject_clocks,model_shifted,slow_1.1.lib,slow_shifted.lib,^clk_core +slow +model max tree .* FAIL$$)
	@echo "compare_clocks_selftest: PASS"

# ------------------------------------------------------------------------------
# Final DEFs of releases 1.0 and 1.2
# ------------------------------------------------------------------------------

release_defs:
	scripts/release_defs.sh

# One case holds a copy of the release 1.0 DEF with one character changed
# beside the release 1.2 DEF, the other lacks the release 1.2 DEF
RELEASE_DEFS_SCRATCH := $(CHECKS12)/release_defs

release_defs_selftest:
	@rm -rf $(RELEASE_DEFS_SCRATCH)
	@mkdir -p $(RELEASE_DEFS_SCRATCH)/changed/build/ptpm $(RELEASE_DEFS_SCRATCH)/changed/build/r12 \
	  $(RELEASE_DEFS_SCRATCH)/missing/build/ptpm
	cp build/ptpm/final.def $(RELEASE_DEFS_SCRATCH)/changed/build/ptpm/final.def
	printf X | dd of=$(RELEASE_DEFS_SCRATCH)/changed/build/ptpm/final.def bs=1 seek=10 conv=notrunc status=none
	@test "$$(cmp -l build/ptpm/final.def $(RELEASE_DEFS_SCRATCH)/changed/build/ptpm/final.def | wc -l)" -eq 1 \
	  || { echo "release_defs_selftest: the copy does not differ in exactly one character"; exit 1; }
	ln -s $(abspath build/r12/final.def) $(RELEASE_DEFS_SCRATCH)/changed/build/r12/final.def
	ln -s $(abspath build/ptpm/final.def) $(RELEASE_DEFS_SCRATCH)/missing/build/ptpm/final.def
	@! scripts/release_defs.sh --root $(RELEASE_DEFS_SCRATCH)/changed > $(RELEASE_DEFS_SCRATCH)/changed.log 2>&1 \
	  || { cat $(RELEASE_DEFS_SCRATCH)/changed.log; echo "release_defs_selftest changed: FAIL, accepted"; exit 1; }
	@cat $(RELEASE_DEFS_SCRATCH)/changed.log
	@grep -Eq '^build/ptpm/final.def .* CHANGED$$' $(RELEASE_DEFS_SCRATCH)/changed.log \
	  && grep -Eq '^build/r12/final.def .* pass$$' $(RELEASE_DEFS_SCRATCH)/changed.log \
	  || { echo "release_defs_selftest changed: FAIL, rejected for another reason"; exit 1; }
	@echo "release_defs_selftest changed: rejected"
	@! scripts/release_defs.sh --root $(RELEASE_DEFS_SCRATCH)/missing > $(RELEASE_DEFS_SCRATCH)/missing.log 2>&1 \
	  || { cat $(RELEASE_DEFS_SCRATCH)/missing.log; echo "release_defs_selftest missing: FAIL, accepted"; exit 1; }
	@cat $(RELEASE_DEFS_SCRATCH)/missing.log
	@grep -Eq '^build/ptpm/final.def .* pass$$' $(RELEASE_DEFS_SCRATCH)/missing.log \
	  && grep -Eq '^build/r12/final.def .* MISSING$$' $(RELEASE_DEFS_SCRATCH)/missing.log \
	  || { echo "release_defs_selftest missing: FAIL, rejected for another reason"; exit 1; }
	@echo "release_defs_selftest missing: rejected"
	@rm $(RELEASE_DEFS_SCRATCH)/changed/build/ptpm/final.def
	@echo "release_defs_selftest: PASS"

# ------------------------------------------------------------------------------
# Macro places against the reference release
# ------------------------------------------------------------------------------

MACROS_CASES := tests/cases/compare_macros

.PHONY: compare_macros compare_macros_selftest

compare_macros:
	python3 scripts/compare_macros.py $(CLOCKS_REFERENCE)/final.def $(CLOCKS_LAYOUT)/final.def

# A moved and a flipped macro must each be rejected, and the reference accepted
compare_macros_selftest:
	@mkdir -p $(CHECKS12)/compare_macros
	@python3 scripts/compare_macros.py $(MACROS_CASES)/reference.def $(MACROS_CASES)/reference.def \
	  > $(CHECKS12)/compare_macros/same.log 2>&1 \
	  || { cat $(CHECKS12)/compare_macros/same.log; echo "compare_macros_selftest same: FAIL, rejected"; exit 1; }
	@for case in moved flipped; do \
	  if python3 scripts/compare_macros.py $(MACROS_CASES)/reference.def $(MACROS_CASES)/$$case.def \
	       > $(CHECKS12)/compare_macros/$$case.log 2>&1; then \
	    echo "compare_macros_selftest $$case: FAIL, accepted"; exit 1; \
	  fi; \
	  grep -q '^FAIL g_' $(CHECKS12)/compare_macros/$$case.log \
	    || { cat $(CHECKS12)/compare_macros/$$case.log; echo "compare_macros_selftest $$case: FAIL, rejected for another reason"; exit 1; }; \
	  echo "compare_macros_selftest $$case: rejected"; \
	done
	@echo "compare_macros_selftest: PASS"
