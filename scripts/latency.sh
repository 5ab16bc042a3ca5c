#!/usr/bin/env bash
# fixed latencies of the broadcast and of the butterfly loop, timed at the ram pins in icarus
set -euo pipefail
cd "$(dirname "$0")/.."

out=${LATENCY_OUT:-build/latency}
rtl=${LATENCY_RTL:-rtl}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
mkdir -p "$out"

iverilog -g2012 -DFUNCTIONAL -o "$out/latency.vvp" -s latency_tb \
  views/rf_frontend/rf_stim_pkg.sv views/rf_frontend/rf_frontend_model.sv \
  "$rtl"/acq_pkg.sv "$rtl"/common/*.sv "$rtl"/fft/*.sv "$rtl"/corr/*.sv "$rtl"/top/*.sv \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" $cells \
  tests/latency/latency_tb.sv tests/latency/broadcast_latency.sv tests/latency/butterfly_latency.sv 2>&1 \
  | tee "$out/build.log"
timeout 300 vvp -n "$out/latency.vvp" | tee "$out/run.log"

# both figures must be printed, and the run must end in a pass
grep -q "^top spectrum read to partition input register: [0-9]* cycles, limit 4$" "$out/run.log"
grep -q "^butterfly bank read to bank write: [0-9]* cycles, limit 6$" "$out/run.log"
grep -q "^latency check: pass" "$out/run.log"
