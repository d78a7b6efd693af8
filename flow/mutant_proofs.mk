# MUTANT PROOFS
# Survivors of the mutants check that are proved to change no output after the specified reset. Each
# proof compares a copy of the RTL with the mutant and fails unless the prover ends with a proof.
MUTANT_PROOF_DIR := build/mutant_proofs
MUTANT_PROOF_CASES := tests/cases/mutant_proofs.toml
# A lane's busy flop is proved at the lane, where the partition reads it, and partition_lane_reading
# proves that the partition reads no more of its lanes.
MUTANT_PROOFS ?= scorer_idle_choice dispatcher_particle dispatcher_second_valid result_slot_valid \
	lane_0_stage_3_busy lane_3_stage_2_busy lane_4_stage_4_busy lane_1_stage_6_busy partition_lane_reading
MUTANT_PROOF_TIME_LIMIT ?= 900

mutant_proof = python3 scripts/mutant_proof.py --cases $(MUTANT_PROOF_CASES) --build $(MUTANT_PROOF_DIR) \
	--time-limit $(MUTANT_PROOF_TIME_LIMIT) --name $(1) $(2)

mutant-proof-%:
	@mkdir -p $(MUTANT_PROOF_DIR)
	@$(call mutant_proof,$*)

mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_PROOFS))

# Each of these mutants shows where it is compared, so its proof must end with a counterexample: the
# weight stream's valid flop without its reset, a lane's busy flop stuck at 1, and a crossbar that
# reads the address of a lane without a request.
MUTANT_PROOF_FAULTS := scorer_weight_valid lane_stage_3_stuck partition_idle_address

mutant-proof-fault-%:
	@mkdir -p $(MUTANT_PROOF_DIR)
	@$(call mutant_proof,$*,--expect counterexample) || \
	    { echo "mutant-proofs-self-test: the proof of $*, a mutant that shows where it is compared, gave no counterexample"; exit 1; }

mutant-proofs-self-test: $(addprefix mutant-proof-fault-,$(MUTANT_PROOF_FAULTS))

.PHONY: mutant-proofs mutant-proofs-self-test
