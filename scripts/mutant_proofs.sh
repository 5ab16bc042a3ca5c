#!/usr/bin/env bash
# proofs that two surviving mutants of the partition's round control change no output of the module
set -euo pipefail
cd "$(dirname "$0")/.."

out=$(realpath -m "${PROOF_OUT:-build/mutant_proofs}")
mkdir -p "$out"

# prove NAME SED_EXPRESSION: a copy of corr_control with one change, against the original in a miter
prove() {
  local dir=$out/$1
  rm -rf "$dir"
  mkdir -p "$dir"
  sed 's/^module corr_control (/module corr_control_mutant (/' rtl/corr/corr_control.sv > "$dir/renamed.sv"
  sed "$2" "$dir/renamed.sv" > "$dir/corr_control_mutant.sv"
  if cmp -s "$dir/renamed.sv" "$dir/corr_control_mutant.sv"; then
    echo "$1: the mutant was not planted"
    return 1
  fi
  cat > "$dir/proof.sby" <<SBY
[options]
mode prove

[engines]
abc pdr

[script]
read_verilog -sv -formal clock_gate_model.sv clock_gate.sv corr_control.sv corr_control_mutant.sv corr_control_miter.sv
prep -flatten -top corr_control_miter

[files]
$PWD/tests/mutants/clock_gate_model.sv
$PWD/rtl/common/clock_gate.sv
$PWD/rtl/corr/corr_control.sv
$dir/corr_control_mutant.sv
$PWD/tests/mutants/corr_control_miter.sv
SBY
  timeout 1800 sby -f -d "$dir/work" "$dir/proof.sby" > "$dir/proof.log" 2>&1 || true
  if grep -q "DONE (PASS" "$dir/proof.log"; then
    echo "$1: no output differs"
  else
    echo "$1: not proved, see $dir/proof.log"
    return 1
  fi
}

case ${1:-all} in
  all)
    # u_control.count_q is never reset
    prove count_reset "/^      count_q        <= 11'd0;\$/d"
    # u_control.ingesting stuck at 1 as the condition of the count's increment
    prove count_enable "s/^      end else if (ingesting) begin\$/      end else if (1'b1) begin/"
    ;;
  negative)
    # a count that starts in the signal half turns the second reference word into a signal word, so
    # this proof must fail with a counterexample
    ! prove count_start "s/^        count_q <= 11'd1;\$/        count_q <= 11'd1025;/"
    grep -q "DONE (FAIL" "$out/count_start/proof.log"
    echo "count_start: a differing output found, as it should be"
    ;;
  *)
    echo "usage: mutant_proofs.sh [all|negative]"
    exit 1
    ;;
esac
