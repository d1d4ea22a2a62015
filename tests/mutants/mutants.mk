# proofs that a surviving mutant changes no output: each runs a miter of the RTL with and
# without the mutant, written by make_mutant.py into the proof's own folder

MUTANT_PROOFS := warp_target disparity_position clamp_sum
MUTANT_PROOF_DIR := $(BUILD)/mutant_proofs

# The gap table's and the fill's miters have given no verdict in 10 minutes, so they are kept out
# of prove-mutants. The fill's proofs share one miter, fill_search, and differ only in the mutant.
FILL_PROOFS := search_gate pending_valid pending_valid_first
OPEN_MUTANT_PROOFS := entry_gate $(FILL_PROOFS)

.PHONY: prove-mutants test-prove-mutants test-open-mutant-proofs prove-mutant-read_enable $(addprefix prove-mutant-,$(MUTANT_PROOFS) $(OPEN_MUTANT_PROOFS))

# $(call prove_mutant,PROOF,MUTATION,FOLDER): the proof's miter on the given mutation
prove_mutant = (rm -rf $(3) && mkdir -p $(3) && \
  python3 tests/mutants/make_mutant.py $(2) $(CURDIR) $(3) && \
  sed 's|@ROOT@|$(CURDIR)|' tests/mutants/$(1).sby > $(3)/$(1).sby || exit 1; \
  cd $(3) && sby -f $(1).sby > $(1).out 2>&1; status=$$?; grep -h 'DONE' $(1).out; exit $$status)

prove-mutants: $(addprefix prove-mutant-,$(MUTANT_PROOFS))

$(addprefix prove-mutant-,$(MUTANT_PROOFS) entry_gate): prove-mutant-%:
	$(call prove_mutant,$*,tests/mutants/$*.mutant,$(MUTANT_PROOF_DIR)/$*)

$(addprefix prove-mutant-,$(FILL_PROOFS)): prove-mutant-%:
	$(call prove_mutant,fill_search,tests/mutants/$*.mutant,$(MUTANT_PROOF_DIR)/$*)

# the read side's miter is kept apart: with scan_en low it has given no verdict yet, nor on
# tests/cases/mutant_proofs/read_enable_stuck0.mutant, which does change an output
prove-mutant-read_enable:
	$(call prove_mutant,read_enable,tests/mutants/read_enable.mutant,$(MUTANT_PROOF_DIR)/read_enable)

# each miter is seen to fail on a mutant that does change an output
MUTANT_PROOF_CASES := warp_target:warp_target_bit4 disparity_position:disparity_position_bit1 clamp_sum:clamp_sum_bit8

# the open miters' cases take PDR 1.5 to 6.5 minutes each, so they run apart from make checks
OPEN_MUTANT_PROOF_CASES := entry_gate:entry_gate_open fill_search:search_first_stage fill_search:search_gate_any_slot

test-prove-mutants test-open-mutant-proofs: test-%:
	for entry in $(if $(filter prove-mutants,$*),$(MUTANT_PROOF_CASES),$(OPEN_MUTANT_PROOF_CASES)); do \
	  proof=$${entry%%:*}; case=$${entry##*:}; folder=$(MUTANT_PROOF_DIR)/tests/$$case; \
	  if $(call prove_mutant,$$proof,tests/cases/mutant_proofs/$$case.mutant,$$folder); then \
	    echo "$$case: proved, but the mutant changes an output"; exit 1; fi; \
	  grep -F -f tests/cases/mutant_proofs/$$case.expected $$folder/$$proof.out || exit 1; \
	done
