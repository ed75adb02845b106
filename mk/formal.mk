# Formal proofs that no input reaches an output through mutants 92 and 110

# The SBY files read the mutated copies from this folder.
FORMAL_DIR := build/formal
FORMAL_PROOFS := mutant_92 mutant_110
FORMAL_BAD := mutant_92:formal_issue_beat_active mutant_110:formal_tags_queued_bit0

.PHONY: formal formal-tests formal-clean

# One task of formal/$(1).sby, which passes only when sby ends with status
# $(3). An error, a time-out or an induction that does not close ends with
# another status, so it never counts.
formal_task = sby --sequential -f --prefix $(FORMAL_DIR)/$(1) formal/$(1).sby $(2) > $(FORMAL_DIR)/$(1)_$(2).log 2>&1; \
  status=$$(cut -d ' ' -f 1 $(FORMAL_DIR)/$(1)_$(2)/status 2>/dev/null); \
  grep -h -e '\] summary:' -e '\] DONE' $(FORMAL_DIR)/$(1)_$(2).log | sed 's/^SBY .*\] /  /' > $(FORMAL_DIR)/$(1)_$(2).result; \
  if [ "$$status" = $(3) ]; then echo "$(1) $(2): $$status as expected"; \
  else echo "$(1) $(2): $${status:-no status}, expected $(3)"; false; fi; \
  status=$$?; cat $(FORMAL_DIR)/$(1)_$(2).result; exit $$status

# the induction proof and the covers of each survivor
formal:
	@mkdir -p $(FORMAL_DIR)
	@failed=0; \
	for proof in $(FORMAL_PROOFS); do \
	  python3 formal/mutate.py formal/$$proof.toml $(FORMAL_DIR)/mutants/$$proof || { failed=1; continue; }; \
	  for task in survivor cover; do \
	    ( $(call formal_task,$${proof},$${task},PASS) ) || failed=1; \
	  done; \
	done > $(FORMAL_DIR)/formal.txt 2>&1; \
	if [ $$failed -eq 0 ]; then echo PASS >> $(FORMAL_DIR)/formal.txt; else echo FAIL >> $(FORMAL_DIR)/formal.txt; fi; \
	cat $(FORMAL_DIR)/formal.txt; exit $$failed

# Each proof once on a reachable variant of its mutant, where the base case
# must find a counterexample from reset.
formal-tests:
	@mkdir -p $(FORMAL_DIR)
	@failed=0; \
	for pair in $(FORMAL_BAD); do \
	  proof=$${pair%%:*}; bad=$${pair#*:}; \
	  python3 formal/mutate.py tests/cases/$$bad.toml $(FORMAL_DIR)/mutants/$$bad || { failed=1; continue; }; \
	  ( $(call formal_task,$${proof},reachable,FAIL) ) || failed=1; \
	done > $(FORMAL_DIR)/tests.txt 2>&1; \
	if [ $$failed -eq 0 ]; then echo PASS >> $(FORMAL_DIR)/tests.txt; else echo FAIL >> $(FORMAL_DIR)/tests.txt; fi; \
	cat $(FORMAL_DIR)/tests.txt; exit $$failed

formal-clean:
	rm -rf $(FORMAL_DIR)
