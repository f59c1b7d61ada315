# ============================================================================
# mutant_proof.mk    Sequential proof of the start_accept mutant
# ============================================================================

# Engine 2's start_accept stuck at 1 in the logic of selected, the survivor
# of the mutant check in every release, against the unmutated RTL from
# reset: release 1.7's three parts, then the bad input, which must come out
# as not equivalent.

MUTANT_PROOF        := build/start_accept_proof
MUTANT_PROOF_GOOD   := tests/mutants/start_accept_selected.patch
MUTANT_PROOF_BAD    := tests/mutants/start_accept_background.patch
MUTANT_PROOF_INPUTS := tools/mutant_proof.sh tools/mutant_proof_job.yaml checks/seq_equiv.py \
                       checks/seq_equiv_cells.v

.PHONY: start-accept-proof start-accept-proof-r10 start-accept-proof-e4 start-accept-proof-1k start-accept-proof-bad

start-accept-proof: start-accept-proof-r10 start-accept-proof-e4 start-accept-proof-1k start-accept-proof-bad

start-accept-proof-r10: r10-src
	tools/mutant_proof.sh stack_test $(R10_SRC)/rtl $(MUTANT_PROOF_GOOD) $(MUTANT_PROOF)/stack_test

start-accept-proof-e4: e4-src
	tools/mutant_proof.sh stack_test_e4 $(E4_SRC)/rtl $(MUTANT_PROOF_GOOD) $(MUTANT_PROOF)/stack_test_e4

start-accept-proof-1k: 1k-src
	SRAM_BANK=RM_IHPSG13_1P_1024x64_c2_bm_bist \
	    tools/mutant_proof.sh stack_test_1k $(K1_SRC)/rtl $(MUTANT_PROOF_GOOD) $(MUTANT_PROOF)/stack_test_1k

# The bad input passes only when it is reported as not equivalent.
start-accept-proof-bad: r10-src
	status=0; \
	tools/mutant_proof.sh stack_test $(R10_SRC)/rtl $(MUTANT_PROOF_BAD) $(MUTANT_PROOF)/bad || status=$$?; \
	if [ $$status -eq 1 ]; then echo "start-accept-proof-bad: caught"; else echo "start-accept-proof-bad: MISSED"; exit 1; fi
