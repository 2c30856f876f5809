#!/usr/bin/env bash
# ==============================================================================
# check.sh
# Landing checks, one line of verdict each
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# With --whole the command's subset run of the configuration judged whole
# gives way to its whole run, at the end. Release 1.2 is judged by default.
whole=0
if [ "${1:-}" = "--whole" ]; then
  whole=1
fi
whole_config=${SIGNOFF_CONFIG:-signoff/ptpm_r12.toml}

passed=0
failed=0
opened=0
failures=()

# A step that fails and stands in signoff/pending as check:NAME with its
# reason is a listed miss: it still runs and prints, and counts as open. A
# listed step that passes fails, so that its row goes.
listed_miss() {
  grep -E "^check:$1[[:space:]]" signoff/pending 2>/dev/null | sed -E 's/^[^[:space:]]+[[:space:]]+//'
}

step() {
  local name=$1
  shift
  echo "=== $name"
  local reason
  reason=$(listed_miss "$name")
  if "$@"; then
    if [ -n "$reason" ]; then
      failed=$((failed + 1))
      failures+=("$name")
      echo "--- $name: FAIL, passes but is listed as a miss in signoff/pending"
    else
      passed=$((passed + 1))
      echo "--- $name: pass"
    fi
  elif [ -n "$reason" ]; then
    opened=$((opened + 1))
    echo "--- $name: OPEN, listed miss: $reason"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name: FAIL"
  fi
}

# Model and generated cases
step model_self_test python3 model/test_model.py
step cases_current   scripts/cases_current.sh

# Flow at full size, through routing and the GDS, then the release 1.1 ECO on
# its routed database and the release 1.2 layout of the same netlist
step flow            make "${FLOW_TARGET:-gds}"
eco_checks=lock,design,bench,coverage,mutants
if [ "$whole" -eq 1 ] && [ "$whole_config" != signoff/ptpm.toml ]; then
  eco_checks=
fi
step eco_function    make eco_function ECO_CHECKS="$eco_checks"
step eco_layout      make eco_layout
step r12_layout      make r12

# Releases 1.0 and 1.1 as run 39 built them, whatever release 1.2 changed
step release_defs          make release_defs
step release_defs_selftest make release_defs_selftest

# The whole sign-off run starts as soon as the layouts are built and runs
# beside the other checks, because it takes most of the time
whole_log=build/signoff/$(basename "$whole_config" .toml).log
if [ "$whole" -eq 1 ]; then
  mkdir -p build/signoff
  echo "=== signoff_whole started in the background, log $whole_log"
  signoff run "$whole_config" -j "${SIGNOFF_JOBS:-5}" ${SIGNOFF_ARGS:-} > "$whole_log" 2>&1 &
  whole_pid=$!
fi

# Sources, bench, coverage and mutants
if [ "$whole" -eq 0 ] || [ "$whole_config" != signoff/ptpm.toml ]; then
  step signoff_function signoff run signoff/ptpm.toml --only "${SIGNOFF_FUNCTION:-lock,design,bench,coverage,mutants}" \
    --out build/signoff/ci_function -j 8
fi
step four_state make four_state
step sram_enables make sram_enables

# Release 1.0 layout checks
step equiv           make equiv THREADS=4
step floorplan_rules python3 scripts/check_floorplan.py --chains --report build/ptpm/reports/scan_chains.txt \
  build/ptpm/9_detail_place.def
step routed_chains   python3 scripts/check_floorplan.py --chains --report build/ptpm/reports/scan_chains.txt \
  build/ptpm/final.def
step placed_slack    python3 scripts/check_slack.py --stage placed --checks setup build/ptpm/reports/9_detail_place_summary.txt
step cts_slack       python3 scripts/check_slack.py --stage cts build/ptpm/reports/10_cts_summary.txt
step routed_slack    python3 scripts/check_slack.py --stage routed build/ptpm/reports/13_final_summary.txt
step router_drc      python3 scripts/check_route.py build/ptpm/reports/12_eco.txt
step clock_slew      python3 scripts/check_clocks.py build/ptpm/reports/13_final_clocks.txt \
  build/ptpm/reports/13_final_clocks_shift.txt
step bump_sources    python3 scripts/bump_sources.py build/ptpm/final.def --check signoff/ptpm.toml
step views           make check_views THREADS=4 -j 4
step power_ratios    make power THREADS=4 -j 3
step scan_shift      make scan_shift
step gating_share    python3 scripts/gating_share.py build/ptpm/1_synth.v
step slvt_share      python3 scripts/slvt_share.py build/ptpm/reports/13_final_summary.txt
step signoff_early   signoff run signoff/ptpm.toml --early build/ptpm/9_detail_place.def \
  --out build/signoff/ci_early -j 8

# Release 1.1 proofs and layout checks
step eco_equiv       make eco_equiv
step eco_equiv_final make eco_equiv_final
step eco_routed_slack python3 scripts/check_slack.py --stage routed build/eco/layout/reports/13_final_summary.txt
step eco_router_drc  python3 scripts/check_route.py build/eco/layout/reports/eco.txt
step eco_clock_slew  make eco_clocks

# Release 1.2 proof, layout checks and clock arrival against release 1.1
step r12_equiv        make r12_equiv
step r12_floorplan    python3 scripts/check_floorplan.py --above-only build/r12/9_detail_place.def
step r12_routed_chains python3 scripts/check_floorplan.py --above-only --chains \
  --report build/r12/reports/scan_chains.txt build/r12/final.def
step r12_scan_shift   make r12_scan_shift
step r12_routed_slack python3 scripts/check_slack.py --stage routed build/r12/reports/13_final_summary.txt
step r12_router_drc   python3 scripts/check_route.py build/r12/reports/12_eco.txt
step r12_arrival_drc  python3 scripts/check_route.py build/r12/reports/12_arrival.txt
step r12_clock_slew   make r12_clocks
step r12_views        make r12_check_views THREADS=4 -j 4
step compare_clocks_selftest make compare_clocks_selftest
step eco_views        make eco_views THREADS=4 -j 4
step compare_clocks   make compare_clocks
step compare_macros_selftest make compare_macros_selftest
step compare_macros   make compare_macros
step eco_power        make eco_power THREADS=4
step r12_power        make r12_power THREADS=4
step r12_targets      python3 scripts/release_targets.py build/eco/layout build/r12
step r12_slvt_share   python3 scripts/slvt_share.py build/r12/reports/13_final_summary.txt

# Whole sign-off, signed off only on a SIGNOFF PASS line
whole_signoff() {
  local status=0
  wait "$whole_pid" || status=$?
  cat "$whole_log"
  [ "$status" -eq 0 ] && tail -1 "$whole_log" | grep -q '^SIGNOFF PASS'
}

if [ "$whole" -eq 1 ]; then
  step signoff_whole whole_signoff
fi

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "checks: $passed passed, $opened open, $failed failed"
[ "$failed" -eq 0 ]
