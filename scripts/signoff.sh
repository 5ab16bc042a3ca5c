#!/usr/bin/env bash
# every level from its sources to GDS, then the sign-off runs and the project's own checks; a failed step does
# not stop the later ones, except where a level's layout is missing
set -uo pipefail

source scripts/steps.sh

# the layouts repeat exactly only at the thread count that made the recorded runs
cores=${NUM_CORES:-8}
logs=build/logs
mkdir -p $logs

# partition
step layout-acq_corr make NUM_CORES="$cores" corr-final corr-gds corr-abstract

# the partition's checks read only its finished layout, so they run beside the top's
partition_checks() {
  step signoff-acq_corr signoff run signoff/acq_corr.toml -j 4
  step scan-acq_corr make corr-scan-sim corr-scan-sim-negative
  step ports-acq_corr make corr-ports corr-ports-negative
  step antenna-strict-acq_corr make antenna-strict-corr antenna-strict-negative
}
in_background $logs/signoff_partition_checks.log partition_checks

# top
step layout-acq_engine make NUM_CORES="$cores" top-final top-gds
wait_background

# checks that need no sign-off output, beside the top's sign-off run
layout_checks() {
  step scan-acq_engine make top-scan-sim top-scan-sim-negative
  step utilization make utilization utilization-negative
  step channels make channels channels-negative
  step antenna-strict-acq_engine make antenna-strict-top
  step reset-x bash scripts/reset_x.sh
  step reset-x-negative bash scripts/reset_x_negative.sh
  step latency make latency latency-negative
  step mutant-proofs make mutant-proofs mutant-proofs-negative
  step stage-cells make stage-cells stage-cells-negative
  step spares make spares
  step spares-negative make spares-negative
  step stage-timing make stage-timing
}
in_background $logs/signoff_layout_checks.log layout_checks
step signoff-acq_engine signoff run signoff/acq_engine.toml -j "$cores"
wait_background

# both levels together, from the sign-off runs' netlists, parasitics and drop
step flat-timing make flat-timing flat-timing-negative
step boundary make boundary-compare boundary-compare-negative
step clock-insertion make clock-insertion clock-insertion-negative
step drop-split make drop-split drop-split-negative
step slews make slews slews-negative
step vdda-density make vdda-density vdda-density-negative

summary
