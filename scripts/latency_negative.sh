#!/usr/bin/env bash
# the latency check must fail on a copy of the rtl with one more register stage in each path
set -euo pipefail
cd "$(dirname "$0")/.."

out=${LATENCY_OUT:-build/latency}_negative
rm -rf "$out"
mkdir -p "$out"
cp -r rtl "$out/rtl"
patch -d "$out" -p1 < tests/latency/extra_stage.patch
if LATENCY_OUT=$out LATENCY_RTL=$out/rtl bash scripts/latency.sh > "$out/check.log" 2>&1; then
  echo "latency check passed on a design with an extra stage in each path"
  exit 1
fi
grep -q "^top spectrum read to partition input register: 5 cycles, limit 4$" "$out/run.log"
grep -q "^butterfly bank read to bank write: 7 cycles, limit 6$" "$out/run.log"
echo "latency check fails on the planted stages, as it should"
