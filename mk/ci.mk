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
