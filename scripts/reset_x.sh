#!/usr/bin/env bash
# four-state simulation in icarus: no control output of the top is unknown after reset
set -euo pipefail
cd "$(dirname "$0")/.."

out=${RESET_X_OUT:-build/reset_x}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
design=${RESET_X_DESIGN:-rtl/acq_pkg.sv rtl/common/*.sv rtl/fft/*.sv rtl/corr/*.sv rtl/top/*.sv}
mkdir -p "$out"

# the macro's model takes the stub's place
iverilog -g2012 -DFUNCTIONAL -o "$out/reset_x.vvp" -s reset_x_tb \
  views/rf_frontend/rf_stim_pkg.sv views/rf_frontend/rf_frontend_model.sv \
  $design \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" $cells \
  tests/reset_x/reset_x_tb.sv 2>&1 | tee "$out/build.log"
timeout 600 vvp -n "$out/reset_x.vvp" | tee "$out/run.log"
grep -q "^reset four-state check: pass$" "$out/run.log"
