# Hand-off and kit update reports: pin order, Vt share, banned cells and the RC what-if

REPORTS_DIR := build/reports
REPORTS_THREADS := 2
export KIT_UPDATE_DIR := build/kit_update

# the latest stage that wrote a DEF, unless one is named
REPORT_DEF ?= $(firstword $(wildcard $(foreach stage,$(FINAL_DIR) $(DRT_DIR) $(GRT_DIR) $(CTS_REPAIR_DIR) \
  $(CTS_DIR) $(PLACE_DIR),$(stage)/$(DESIGN_NAME).def)))
PIN_ORDER_RUN ?= $(REPORT_DEF) at commit $(shell git rev-parse --short HEAD)

.PHONY: pin-order vt-share banned-count whatif-rc report-tests report-def

report-def:
	@test -n "$(REPORT_DEF)" || { echo "no placed DEF under $(FLOW_BUILD): run the flow or set REPORT_DEF"; exit 1; }
	@mkdir -p $(REPORTS_DIR)

pin-order: report-def
	python3 flow/pin_order.py --def $(REPORT_DEF) --run "$(PIN_ORDER_RUN)" --out doc/pin_order.rst

vt-share: report-def
	python3 flow/vt_share.py --def $(REPORT_DEF) --macros $(MACRO_NAMES) --report $(REPORTS_DIR)/vt_share.txt

$(KIT_UPDATE_DIR)/banned_cells.txt $(KIT_UPDATE_DIR)/setRC.tcl $(KIT_UPDATE_DIR)/rcx_patterns.rules &: flow/kit_update.py
	python3 flow/kit_update.py --out $(KIT_UPDATE_DIR)

# The ECO's database sets --none-allowed.
BANNED_COUNT_FLAGS ?=

banned-count: report-def $(KIT_UPDATE_DIR)/banned_cells.txt
	python3 flow/banned_count.py --def $(REPORT_DEF) --banned $(KIT_UPDATE_DIR)/banned_cells.txt \
	  --macros $(MACRO_NAMES) $(BANNED_COUNT_FLAGS) --report $(REPORTS_DIR)/banned_count.txt

# The final routed database by default, with the clock tree built
export WHATIF_ODB ?= $(FINAL_ODB)
export WHATIF_PARASITICS ?= extraction
export WHATIF_CLOCK_TREE ?= 1
export WHATIF_REPORT ?= $(REPORTS_DIR)/whatif_rc_$(WHATIF_PARASITICS).txt

# We could not check on a routed database that a second extraction in one
# session replaces the first, so each RC gets its own process there.
whatif_passes = $(if $(filter extraction,$(WHATIF_PARASITICS)),platform updated,platform+updated)
whatif_base = $(REPORTS_DIR)/whatif_rc_$(WHATIF_PARASITICS)

whatif-rc: $(KIT_UPDATE_DIR)/setRC.tcl $(KIT_UPDATE_DIR)/rcx_patterns.rules
	@mkdir -p $(REPORTS_DIR)
	@rm -f $(whatif_base)_*.txt
	for pass in $(whatif_passes); do \
	  WHATIF_RUNS="$$(echo $$pass | tr + ' ')" WHATIF_REPORT=$(whatif_base)_$$pass.txt \
	    openroad -exit -no_init -threads $(REPORTS_THREADS) flow/whatif_rc.tcl > $(whatif_base)_$$pass.log 2>&1 \
	    || { tail -n 20 $(whatif_base)_$$pass.log; exit 1; }; \
	done
	cat $(whatif_base)_*.txt > $(WHATIF_REPORT)
	@grep -A 3 "^rc " $(WHATIF_REPORT)

# each bad input must fail its report
report-tests: report-def $(KIT_UPDATE_DIR)/banned_cells.txt
	python3 tests/flow/run_report_cases.py --def $(REPORT_DEF) --banned $(KIT_UPDATE_DIR)/banned_cells.txt \
	  --macros $(MACRO_NAMES) --unrouted-odb $(FLOORPLAN_ODB)
