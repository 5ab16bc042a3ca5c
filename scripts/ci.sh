#!/usr/bin/env bash
# the landing checks, run in order; a failed step does not stop the later ones
set -uo pipefail

source scripts/steps.sh

jobs=${CI_JOBS:-8}

step model python3 model/run_checks.py
step reset-x bash scripts/reset_x.sh
step reset-x-negative bash scripts/reset_x_negative.sh
step latency make latency latency-negative
step bench-acq_corr signoff run signoff/acq_corr.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out build/signoff/ci_acq_corr
step bench-acq_engine signoff run signoff/acq_engine.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out build/signoff/ci_acq_engine
step bench-revision make bench-revision bench-revision-negative
step flow-acq_corr make ci-corr
step early-acq_corr make corr-early
step floorplan-acq_corr make corr-check-floorplan corr-check-floorplan-negative
step early-acq_engine make CORR_ABSTRACT_STAGE=3_3_detail_place top-early
step flow-acq_engine make CORR_ABSTRACT_STAGE=3_3_detail_place ci-top ci-top-negative
step floorplan-acq_engine make CORR_ABSTRACT_STAGE=3_3_detail_place top-check-floorplan top-check-floorplan-negative

summary
