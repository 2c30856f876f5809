#!/usr/bin/env bash
# ==============================================================================
# check.sh
# Landing checks, one line of verdict each
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# With --whole the command's subset run of the configuration judged whole
# gives way to its whole run, at the end. Release 1.4 is judged by default.
whole=0
if [ "${1:-}" = "--whole" ]; then
  whole=1
fi
whole_config=${SIGNOFF_CONFIG:-signoff/ptpm_r14.toml}

passed=0
failed=0
opened=0
failures=()

# A step that stands in signoff/pending as check:NAME with its reason is a
# listed miss. It counts as open only when it exits 3, which its check gives
# when the listed item alone fails. Any other failure of a listed step fails,
# and so does a pass, so that its row goes.
listed_miss() {
  grep -E "^check:$1[[:space:]]" signoff/pending 2>/dev/null | sed -E 's/^[^[:space:]]+[[:space:]]+//'
}

step() {
  local name=$1
  shift
  echo "=== $name"
  local reason status=0
  reason=$(listed_miss "$name")
  "$@" || status=$?
  if [ "$status" -eq 0 ] && [ -n "$reason" ]; then
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name: FAIL, passes but is listed as a miss in signoff/pending"
  elif [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "--- $name: pass"
  elif [ -n "$reason" ] && [ "$status" -eq 3 ]; then
    opened=$((opened + 1))
    echo "--- $name: OPEN, listed miss: $reason"
  elif [ -n "$reason" ]; then
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name: FAIL, exit $status, not the listed miss alone"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name: FAIL"
  fi
}

# Model and generated cases
step model_self_test python3 model/test_model.py
step cases_current   scripts/cases_current.sh

# Flow at full size, through routing and the GDS: release 1.0, the release 1.2
# layout that release 1.4 keeps the abstract of, and release 1.4 on its
# patched copy. The release 1.1 and 1.3 copies give release 1.4 its sources,
# and the model and cases of the release 1.1 copy are checked there; the
# release 1.1 ECO layout and the release 1.3 layout are not built.
step flow            make "${FLOW_TARGET:-gds}"
step eco_function    make eco_function ECO_CHECKS=
step r12_layout      make r12
r14_checks=lock,design,bench,coverage,mutants
if [ "$whole" -eq 1 ] && [ "$whole_config" = signoff/ptpm_r14.toml ]; then
  r14_checks=
fi
step r14_function    make r14_function R14_CHECKS="$r14_checks"
step r14_layout      make r14

# Releases 1.0 and 1.2 as their release runs built them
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
step views           make check_views THREADS=4 -j 4
step power_ratios    make power THREADS=4 -j 3
step scan_shift      make scan_shift
step gating_share    python3 scripts/gating_share.py build/ptpm/1_synth.v
step slvt_share      python3 scripts/slvt_share.py build/ptpm/reports/13_final_summary.txt
step signoff_early   signoff run signoff/ptpm.toml --early build/ptpm/9_detail_place.def \
  --out build/signoff/ci_early -j 8

# Release 1.2 proof, layout checks and its targets of specification section
# 14.3
step r12_equiv        make r12_equiv
step r12_floorplan    python3 scripts/check_floorplan.py --above-only build/r12/9_detail_place.def
step r12_routed_chains python3 scripts/check_floorplan.py --above-only --chains \
  --report build/r12/reports/scan_chains.txt build/r12/final.def
step r12_scan_shift   make r12_scan_shift
step r12_routed_slack python3 scripts/check_slack.py --stage routed build/r12/reports/13_final_summary.txt
step r12_router_drc   python3 scripts/check_route.py build/r12/reports/12_eco.txt
step r12_arrival_drc  python3 scripts/check_route.py build/r12/reports/12_arrival.txt
step r12_clock_slew   make r12_clocks
step r12_views        bash -c 'rm -f build/r12/views_check/exit_code; make r12_check_views THREADS=4 -j 4 \
  || { grep -qx 3 build/r12/views_check/exit_code 2>/dev/null && exit 3; exit 1; }'
step r12_slvt_share   python3 scripts/slvt_share.py build/r12/reports/13_final_summary.txt
step r12_power        make r12_power THREADS=4
step r12_targets      python3 scripts/release_targets.py --release 1.2 build/r12

# Release 1.4 proof, function at the four states, layout checks, power, views,
# its targets of specification section 14.3 with the clock arrival against
# release 1.1, and its clock arrival and macro places against release 1.2
step r14_equiv        make r14_equiv
step r14_four_state   make r14_four_state
step r14_floorplan    python3 scripts/check_floorplan.py --above-only build/r14/9_detail_place.def
step r14_routed_chains python3 scripts/check_floorplan.py --above-only --chains \
  --report build/r14/reports/scan_chains.txt build/r14/final.def
step r14_scan_shift   make r14_scan_shift
step r14_placed_slack python3 scripts/check_slack.py --stage placed --checks setup build/r14/reports/9_detail_place_summary.txt
step r14_cts_slack    python3 scripts/check_slack.py --stage cts build/r14/reports/10_cts_summary.txt
step r14_routed_slack python3 scripts/check_slack.py --stage routed build/r14/reports/13_final_summary.txt
step r14_router_drc   python3 scripts/check_route.py build/r14/reports/12_eco.txt
step r14_arrival_drc  python3 scripts/check_route.py build/r14/reports/12_arrival.txt
step r14_clock_slew   make r14_clocks
step r14_bump_sources python3 scripts/bump_sources.py build/r14/final.def --check signoff/ptpm_r14.toml
step r14_views        make r14_check_views THREADS=4 -j 4
step r14_power_ratios make r14_power THREADS=4
step r14_targets      python3 scripts/release_targets.py --release 1.4 build/r14
step release_targets_selftest make release_targets_selftest
step r14_arrival      make r14_arrival
step r14_gating_share python3 scripts/gating_share.py build/r14/1_synth.v
step r14_slvt_share   python3 scripts/slvt_share.py build/r14/reports/13_final_summary.txt
step r14_early        signoff run signoff/ptpm_r14.toml --early build/r14/9_detail_place.def \
  --out build/signoff/r14_early -j 8
step compare_clocks_selftest make compare_clocks_selftest
step compare_clocks   make compare_clocks
step compare_macros_selftest make compare_macros_selftest
step compare_macros   make compare_macros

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
