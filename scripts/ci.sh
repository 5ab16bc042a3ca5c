#!/usr/bin/env bash
# the landing checks, run in order; a failed step does not stop the later ones
set -uo pipefail

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL"
  fi
}

jobs=${CI_JOBS:-8}

step model python3 model/run_checks.py
step reset-x bash scripts/reset_x.sh
step reset-x-negative bash scripts/reset_x_negative.sh
step bench-acq_corr signoff run signoff/acq_corr.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out build/signoff/ci_acq_corr
step bench-acq_engine signoff run signoff/acq_engine.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out build/signoff/ci_acq_engine
step flow-acq_corr make ci-corr
step early-acq_corr make corr-early
step floorplan-acq_corr make corr-check-floorplan corr-check-floorplan-negative
step early-acq_engine make top-early
step floorplan-acq_engine make top-check-floorplan top-check-floorplan-negative

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
