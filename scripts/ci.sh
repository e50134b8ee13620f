#!/usr/bin/env bash
# each step runs to the end; the summary line counts steps
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "   FAIL after $((SECONDS - start)) s (last lines of $log_dir/$name.log)"
    tail -n 30 "$log_dir/$name.log" | sed 's/^/   | /'
  fi
}

# a verdict of OPEN or PARTIAL exits 0, FAIL and ERROR do not
signoff_step() {
  local name=$1
  shift
  step "$name" signoff run "$@"
}

signoff_step bank_function signoff/icache_bank.toml --only lock,design,bench --out build/ci/signoff_bank_function
# coverage runs at the top alone, because the top's bench and RTL already hold every bank module
signoff_step top_function signoff/icache.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_top_function
# the runs with probes bound into the design, which the sign-off bench must not build
step bench_cases make bench_cases THREADS="${THREADS:-8}"
step bank_place make place_bank THREADS="${THREADS:-8}"
# the top's early check reads the bank's views, which CI takes from the placed bank rather than its back end
step bank_views make bank_views BANK_VIEW_SOURCE=3_place THREADS="${THREADS:-8}"
step floorplan_targets make check_floorplan_bank
signoff_step bank_early signoff/icache_bank.toml --early build/icache_bank/3_place.odb --out build/ci/signoff_bank_early
step top_synth make synth THREADS="${THREADS:-8}"
signoff_step top_early signoff/icache.toml --early build/icache/1_synth.v --out build/ci/signoff_top_early

[ -z "$failures" ] || echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
