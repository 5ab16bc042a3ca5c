.PHONY: latency latency-negative mutant-proofs mutant-proofs-negative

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
