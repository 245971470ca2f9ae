#!/usr/bin/env bash
# Steps of the continuous-integration run, each judged by its exit status.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# A lane of steps that runs beside the main one, with its output kept in a log of its own and printed
# when it is collected. Lanes touch no folder that the main lane builds.
lane() {
  local name=$1
  shift
  mkdir -p build/ci
  ( "$@" ) > "build/ci/$name.log" 2>&1 &
  lanes+=("$name:$!")
}

collect() {
  local entry name pid
  for entry in "${lanes[@]}"; do
    name=${entry%%:*}
    pid=${entry##*:}
    wait "$pid"
    cat "build/ci/$name.log"
    # Each step of the lane printed its verdict; count them as the main lane does.
    passed=$((passed + $(grep -c '^=== .*: pass (' "build/ci/$name.log")))
    local lane_failed
    lane_failed=$(grep '^=== .*: FAIL (' "build/ci/$name.log" | sed 's/^=== \(.*\): FAIL.*/\1/')
    if [ -n "$lane_failed" ]; then
      failed=$((failed + $(echo "$lane_failed" | wc -l)))
      failures+=($lane_failed)
    fi
    if ! grep -q '^=== lane .*: done' "build/ci/$name.log"; then
      failed=$((failed + 1))
      failures+=("lane-$name")
    fi
  done
  lanes=()
}
lanes=()

tall_lane() {
  step flow-tall make --no-print-directory ci-flow-tall
  step early-tall signoff run signoff/rxfe_tall.toml --early build/rxfe_tall/detail_place.def --out build/signoff/ci_early_tall
  echo "=== lane tall: done"
}

# FUNCTION
step function-833 signoff run signoff/rxfe.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
step design-941 make --no-print-directory design-941
step bench-941 signoff run signoff/rxfe_941.toml --only lock,design,bench --out build/signoff/ci_bench_941

# FLOW TO PLACEMENT
step flow make --no-print-directory ci-flow
step equivalence make --no-print-directory equiv
step placed-equivalence make --no-print-directory equiv-placed
step metal-fix make --no-print-directory ci-fix

# DERIVATIVE TO PLACEMENT, beside the project checks and the early check: it builds only in
# build/rxfe_tall and its own sign-off folder.
lane tall tall_lane

step own-checks make --no-print-directory checks-bad patch-wires-bad check-xprop check-release121 check-release13 check-reset-release check-mutant-compare check-cfg-regs check-bank-gates gate-activity gate-activity-bad check-scan check-gating check-layout \
  check-spares drc-windows-bad
step early signoff run signoff/rxfe.toml --early build/rxfe/detail_place.def --out build/signoff/ci_early

collect

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
