#!/usr/bin/env bash
# the bench must fail when +revision asks for a code that the design does not read: the rtl at its
# default revision, 1, run with +revision=0
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/bench_revision/negative
mkdir -p "$out"
rm -f "$out/run.log"
if BENCH_OUT=$out bash scripts/bench_revision.sh default +revision=0 > "$out/check.log" 2>&1; then
  echo "the bench passed the rtl at its default revision with +revision=0"
  exit 1
fi
grep -q "^BENCH FAIL at [0-9.]* ns: revision code 1 read, +revision=0 expected$" "$out/run.log"
grep "revision code" "$out/run.log"
echo "the bench fails on the rtl at its default revision with +revision=0, as it should"
