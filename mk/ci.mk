# Sign-off runs and the CI test command
SIGNOFF_CONFIG := signoff/walpole_arq.toml

.PHONY: test signoff-ci signoff-quick

# lock, design, bench, coverage and mutants on the RTL
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

signoff-quick:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

# the CI test command; CI places only globally, so the check cases start there
test: test-model signoff-ci depth-test powerup-test ci-flow
	$(MAKE) check-flow-tests CHECK_STAGE_DIR=$(GLOBAL_DIR)
	$(MAKE) check-sdc-tests
	$(MAKE) via-corner-tests
	$(MAKE) handshake-check-tests
	$(MAKE) handshake-check
	$(MAKE) spef-merge-test

# the repair rounds' SPEF merge on a hand-written case: the extraction's
# listed nets replaced by the estimate's in the extraction's units, and a
# listed net missing from the estimate refused
.PHONY: spef-merge-test
spef_case = tests/cases/spef_merge
spef-merge-test:
	@mkdir -p build/tests
	python3 flow/spef_merge.py --extracted $(spef_case)/extracted.spef --estimate $(spef_case)/estimate.spef \
	  --nets $(spef_case)/nets.txt --out build/tests/spef_merge.spef
	diff $(spef_case)/expected.spef build/tests/spef_merge.spef
	@if python3 flow/spef_merge.py --extracted $(spef_case)/extracted.spef --estimate $(spef_case)/estimate.spef \
	    --nets $(spef_case)/nets_absent.txt --out build/tests/spef_merge_absent.spef; then \
	  echo "spef_merge.py took a net that the estimate lacks"; exit 1; fi
	@echo "spef_merge.py: the case matches and the absent net is refused"
