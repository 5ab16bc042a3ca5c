#!/usr/bin/env bash
# the testbench's workload on the final netlists of both levels, the partition's in its four places at the top
# usage: bench_gate.sh NETLIST_DIR REVISION [PLUSARG ...], with NETLIST_DIR/acq_engine/STAGE.v and
# NETLIST_DIR/acq_corr/STAGE.v, STAGE from BENCH_STAGE (default 6_final)
set -euo pipefail
cd "$(dirname "$0")/.."

netlists=$(realpath "${1:?usage: bench_gate.sh NETLIST_DIR REVISION [PLUSARG ...]}")
revision=${2:?usage: bench_gate.sh NETLIST_DIR REVISION [PLUSARG ...]}
shift 2
stage=${BENCH_STAGE:-6_final}
for level in acq_engine acq_corr; do
  [ -f "$netlists/$level/$stage.v" ] || { echo "no netlist $netlists/$level/$stage.v"; exit 1; }
done
out=${BENCH_OUT:-build/bench_gate/$(basename "$netlists")_${stage}_revision$revision}

BENCH_OUT=$out BENCH_DESIGN="$netlists/acq_engine/$stage.v $netlists/acq_corr/$stage.v" \
  bash scripts/bench_revision.sh "$revision" +revision="$revision" "$@"
