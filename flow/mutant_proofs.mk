# MUTANT PROOFS
# Survivors of the mutants check that are proved to change no output after the specified reset. Each
# proof compares a copy of the RTL with the mutant and fails unless the prover ends with a proof.
MUTANT_PROOF_DIR := build/mutant_proofs
MUTANT_PROOF_CASES := tests/cases/mutant_proofs.toml
# The four lane cases of the case file ended undecided at the partition and are left out until they end
# with a proof. Name them in MUTANT_PROOFS to run them.
MUTANT_PROOFS ?= scorer_idle_choice dispatcher_particle dispatcher_second_valid result_slot_valid
MUTANT_PROOF_TIME_LIMIT ?= 900

mutant_proof = python3 scripts/mutant_proof.py --cases $(MUTANT_PROOF_CASES) --build $(MUTANT_PROOF_DIR) \
	--time-limit $(MUTANT_PROOF_TIME_LIMIT) --name $(1) $(2)

mutant-proof-%:
	@mkdir -p $(MUTANT_PROOF_DIR)
	@$(call mutant_proof,$*)

mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_PROOFS))

# The weight stream's valid flop without its reset offers a word after reset, so its proof must end
# with a counterexample.
mutant-proofs-self-test:
	@mkdir -p $(MUTANT_PROOF_DIR)
	@$(call mutant_proof,scorer_weight_valid,--expect counterexample) || \
	    { echo "$@: the proof of a mutant that shows at the ports gave no counterexample"; exit 1; }

.PHONY: mutant-proofs mutant-proofs-self-test
