#!/usr/bin/env bash
# the testbench's workload on the rtl built at one revision code, with verilator and the flags of signoff's
# bench check
# usage: bench_revision.sh REVISION|default [PLUSARG ...]
set -euo pipefail
cd "$(dirname "$0")/.."

revision=${1:?usage: bench_revision.sh REVISION|default [PLUSARG ...]}
shift
out=${BENCH_OUT:-build/bench_revision/revision$revision}
design=${BENCH_DESIGN:-rtl/acq_pkg.sv rtl/common/*.sv rtl/fft/*.sv rtl/corr/*.sv rtl/top/*.sv}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
defines=()
[ "$revision" = default ] || defines=(-DACQ_REVISION="$revision")
mkdir -p "$out"

# kit cells from the typical liberty, and the clock gate from the scan simulation's model, which the
# liberty does not describe
yosys -q -p "read_liberty -ignore_miss_func $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
  write_verilog -noattr $out/cells.v"

# the macro's model takes the stub's place
verilator --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= "${defines[@]}" \
  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
  --Mdir "$out/obj" --prefix Vbench --top-module acq_tb -o bench \
  rtl/acq_pkg.sv tb/acq_tb_pkg.sv scripts/scan_shift_sim_gate.v "$out/cells.v" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  views/rf_frontend/rf_stim_pkg.sv views/rf_frontend/rf_frontend_model.sv \
  $design tb/acq_tb.sv tb/ring_master.sv tb/track_monitor.sv > "$out/build.log" 2>&1
make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$out/build.log" 2>&1

# a watchdog beyond the bench's own, and verilator's lines kept out of the verdict
run=${BENCH_RUN:-+test=workload +case=tests/cases/acq_weak}
timeout 1200 "$out/obj/bench" +verilator+seed+1 $run "$@" +period_ns=40 \
  > "$out/run.log" 2>&1 || true
grep -v '^- ' "$out/run.log" | grep -v '^$' | grep -v '^%Warning' > "$out/verdict.log" || true
cat "$out/verdict.log"
if grep -q -e 'BENCH FAIL' -e '^%Error' -e 'Assertion failed' "$out/run.log" || [ "$(tail -n 1 "$out/verdict.log")" != "BENCH PASS" ]; then
  echo "bench at revision $revision: FAIL"
  exit 1
fi
echo "bench at revision $revision: pass"
