# Fan-in cone check of the four stream handshake outputs

HANDSHAKE_DIR := build/handshake
HANDSHAKE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
HANDSHAKE_TOP = $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
HANDSHAKE_CASE_RTL := rtl/arq_clock_gate.sv

.PHONY: handshake-check handshake-check-tests handshake-clean

handshake-check:
	@mkdir -p $(HANDSHAKE_DIR)
	@rm -f $(HANDSHAKE_DIR)/rtl.json $(HANDSHAKE_DIR)/rtl.txt
	@HANDSHAKE_FILES="$(HANDSHAKE_RTL)" HANDSHAKE_TOP=$(HANDSHAKE_TOP) HANDSHAKE_JSON=$(HANDSHAKE_DIR)/rtl.json \
	  yosys -q -c tests/gate/handshake_netlist.tcl > $(HANDSHAKE_DIR)/rtl.log 2>&1 \
	  || { tail -5 $(HANDSHAKE_DIR)/rtl.log; echo "handshake-check FAIL: Yosys wrote no netlist"; exit 1; }
	@python3 tests/gate/handshake_cone.py --json $(HANDSHAKE_DIR)/rtl.json > $(HANDSHAKE_DIR)/rtl.txt; status=$$?; \
	  cat $(HANDSHAKE_DIR)/rtl.txt; exit $$status

# The bad case must fail and the good case pass, each with exactly the lines
# kept next to it, so that a case that no longer elaborates is caught too.
handshake-check-tests:
	@mkdir -p $(HANDSHAKE_DIR)
	@failed=0; \
	for entry in bad:1 good:0; do \
	  case=$${entry%:*}; expected=$${entry#*:}; \
	  rm -f $(HANDSHAKE_DIR)/$$case.json $(HANDSHAKE_DIR)/$$case.txt; \
	  HANDSHAKE_FILES="$(HANDSHAKE_CASE_RTL) tests/cases/handshake_$$case.sv" HANDSHAKE_TOP=handshake_$$case \
	    HANDSHAKE_JSON=$(HANDSHAKE_DIR)/$$case.json yosys -q -c tests/gate/handshake_netlist.tcl \
	    > $(HANDSHAKE_DIR)/$$case.log 2>&1 || tail -5 $(HANDSHAKE_DIR)/$$case.log; \
	  python3 tests/gate/handshake_cone.py --json $(HANDSHAKE_DIR)/$$case.json > $(HANDSHAKE_DIR)/$$case.txt; \
	  status=$$?; \
	  echo "$$case case, exit status $$status:"; sed 's/^/  /' $(HANDSHAKE_DIR)/$$case.txt; \
	  if [ $$status -ne $$expected ]; then echo "  exit status $$status, expected $$expected"; failed=1; fi; \
	  diff tests/cases/handshake_$$case.txt $(HANDSHAKE_DIR)/$$case.txt > $(HANDSHAKE_DIR)/$$case.diff \
	    || { echo "  lines differ from tests/cases/handshake_$$case.txt"; sed 's/^/  /' $(HANDSHAKE_DIR)/$$case.diff; failed=1; }; \
	done; \
	if [ $$failed -eq 0 ]; then echo "handshake-check-tests PASS"; else echo "handshake-check-tests FAIL"; fi; \
	exit $$failed

handshake-clean:
	rm -rf $(HANDSHAKE_DIR)
