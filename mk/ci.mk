# Sign-off runs and the CI target
SIGNOFF_CONFIG := signoff/walpole_arq.toml

.PHONY: signoff-quick signoff-mutants ci test

signoff-quick:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

signoff-mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants

test: test-model signoff-quick

ci: test-model signoff-quick
