.PHONY: latency latency-negative mutant-proofs mutant-proofs-negative bench-revision bench-revision-negative bench-gate \
  bench-gate-negative

LATENCY_OUT ?= build/latency

# broadcast and butterfly latencies on the rtl
latency:
	LATENCY_OUT=$(LATENCY_OUT) bash scripts/latency.sh

# the same check on a copy of the rtl with an extra register stage in each path, which must fail
latency-negative:
	LATENCY_OUT=$(LATENCY_OUT) bash scripts/latency_negative.sh

PROOF_OUT ?= build/mutant_proofs

# two surviving mutants of the partition's round control, proved to change no output, in about ten minutes
mutant-proofs:
	PROOF_OUT=$(PROOF_OUT) bash scripts/mutant_proofs.sh all

# the same proof on a mutant that does change an output, which must end in a counterexample
mutant-proofs-negative:
	PROOF_OUT=$(PROOF_OUT) bash scripts/mutant_proofs.sh negative

# the bench's workload on the rtl built at revision 0, expecting that code and the sum field of 2W - 5
bench-revision:
	bash scripts/bench_revision.sh 0 +revision=0

# the rtl at its default revision, 1, run with +revision=0, which must fail on the revision code
bench-revision-negative:
	bash scripts/bench_revision_negative.sh

GATE_NETLISTS ?= build
GATE_REVISION ?= 1
GATE_STAGE ?= 6_final

# the bench's workload on the final netlists of both levels in GATE_NETLISTS, expecting GATE_REVISION
bench-gate:
	BENCH_STAGE=$(GATE_STAGE) bash scripts/bench_gate.sh $(GATE_NETLISTS) $(GATE_REVISION)

# the same netlists run expecting revision 0, which must fail on netlists that read code 1
bench-gate-negative:
	@mkdir -p build/bench_gate/negative
	rm -f build/bench_gate/negative/run.log
	! BENCH_OUT=build/bench_gate/negative BENCH_STAGE=$(GATE_STAGE) bash scripts/bench_gate.sh $(GATE_NETLISTS) 0 > build/bench_gate/negative/check.log 2>&1
	grep "^BENCH FAIL at [0-9.]* ns: revision code 1 read, +revision=0 expected$$" build/bench_gate/negative/run.log
