# ECO against the base: SRAM macros, reserved M7 tracks and die area

ECO_START_VARIANT ?= base
ECO_BASE_DEF ?= build/$(ECO_START_VARIANT)/final/$(DESIGN_NAME).def
ECO_FINAL_DEF ?= $(FINAL_DIR)/$(DESIGN_NAME).def
ECO_FROZEN_REPORT ?= $(REPORTS_DIR)/eco_frozen.txt
ECO_FROZEN_TESTS_DIR ?= $(REPORTS_DIR)/eco_frozen_tests
eco_frozen_lefs = $(TECH_LEF) $(SC_LEFS) $(ADDITIONAL_LEFS)

.PHONY: eco-frozen eco-frozen-tests

# Run with FLOW_VARIANT=eco. Any other variant would compare the base with itself.
eco-frozen:
	@test "$(ECO_FINAL_DEF)" != "$(ECO_BASE_DEF)" \
	  || { echo "$(ECO_BASE_DEF) would be compared with itself: set FLOW_VARIANT=eco"; exit 1; }
	@for def in $(ECO_BASE_DEF) $(ECO_FINAL_DEF); do \
	  test -f $$def || { echo "$$def is missing: run the flow first"; exit 1; }; \
	done
	@mkdir -p $(dir $(ECO_FROZEN_REPORT))
	python3 flow/eco_frozen.py --base $(ECO_BASE_DEF) --eco $(ECO_FINAL_DEF) --lef $(eco_frozen_lefs) \
	  --report $(ECO_FROZEN_REPORT)

# each damaged copy of the base's final DEF must fail the check
eco-frozen-tests:
	@test -f $(ECO_BASE_DEF) || { echo "$(ECO_BASE_DEF) is missing: run the flow first"; exit 1; }
	python3 tests/flow/run_eco_cases.py --def $(ECO_BASE_DEF) --lef $(eco_frozen_lefs) --scratch $(ECO_FROZEN_TESTS_DIR)
