#!/usr/bin/env bash
# the four-state check must fail when the tracking link's valid register loses its reset
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/reset_x_negative
mkdir -p "$out"
sed '0,/out_valid_q <= 1.b0;/s//out_valid_q <= 1'"'"'bx;/' rtl/top/record_forward.sv > "$out/record_forward.sv"
cmp -s rtl/top/record_forward.sv "$out/record_forward.sv" && { echo "the fault was not planted"; exit 1; }
design="rtl/acq_pkg.sv rtl/common/*.sv rtl/fft/*.sv rtl/corr/*.sv $(ls rtl/top/*.sv | grep -v record_forward) $out/record_forward.sv"
if RESET_X_OUT=$out RESET_X_DESIGN="$design" bash scripts/reset_x.sh > "$out/check.log" 2>&1; then
  echo "reset four-state check passed on a design with an unreset valid"
  exit 1
fi
grep -q "unknown trk_valid_o" "$out/run.log"
echo "reset four-state check fails on the planted fault, as it should"
