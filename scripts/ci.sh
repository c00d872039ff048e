#!/usr/bin/env bash
# Each step runs even when an earlier one failed, so that one landing shows
# every failure; the script exits 1 if any step failed.
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-8}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "    pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "    FAIL ($((SECONDS - start)) s); last lines of build/ci/$name.log:"
    tail -25 "build/ci/$name.log" | sed 's/^/    /'
  fi
}

signoff_step() {
  local out=$1
  shift
  signoff run signoff/santee_pcd.toml "$@" --out "$out" -j "$jobs" || return 1
  grep -q '"verdict": *"\(PARTIAL\|OPEN\|PASS\)"' "$out/report.json"
}

mkdir -p build/ci

step function signoff_step build/signoff-ci-function --only lock,design,bench,coverage,mutants
step reset_four_state make xcheck
step unit_benches make units
step synthesis make synth
step placement make place
step floorplan_targets make check-floorplan
step floorplan_bad make check-floorplan-bad
step placed_design make check-placed
step placed_design_bad make check-placed-bad
step placed_spares make check-spares SPARES_DEF=build/layout-a/santee_pcd.place.def
step scan_chains make check-chains
step scan_flush make scan-flush
step equivalence make equivalence NETLIST=build/layout-a/santee_pcd.place.v EQ_SCAN=1
step early_signoff signoff_step build/signoff-ci-early --early build/layout-a/santee_pcd.place.def

echo
if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
