# Hand-off and kit update reports: pin order, Vt share, banned cells and the RC what-if

REPORTS_DIR := build/reports
REPORTS_THREADS := 2
export KIT_UPDATE_DIR := build/kit_update

# the latest stage that wrote a DEF, unless one is named
REPORT_DEF ?= $(firstword $(wildcard $(foreach stage,$(FINAL_DIR) $(DRT_DIR) $(GRT_DIR) $(CTS_REPAIR_DIR) \
  $(CTS_DIR) $(PLACE_DIR),$(stage)/$(DESIGN_NAME).def)))
PIN_ORDER_RUN ?= $(REPORT_DEF) at commit $(shell git rev-parse --short HEAD)

.PHONY: pin-order vt-share banned-count whatif-rc whatif-classes kit-update-tests report-tests report-def clock-detours \
  clock-report

report-def:
	@test -n "$(REPORT_DEF)" || { echo "no placed DEF under $(FLOW_BUILD): run the flow or set REPORT_DEF"; exit 1; }
	@mkdir -p $(REPORTS_DIR)

pin-order: report-def
	python3 flow/pin_order.py --def $(REPORT_DEF) --run "$(PIN_ORDER_RUN)" --out doc/pin_order.rst

vt-share: report-def
	python3 flow/vt_share.py --def $(REPORT_DEF) --macros $(MACRO_NAMES) --report $(REPORTS_DIR)/vt_share.txt

kit_update_views := $(addprefix $(KIT_UPDATE_DIR)/,banned_cells.txt setRC.tcl rcx_patterns.rules kit_update.txt)

$(kit_update_views) &: flow/kit_update.py
	python3 flow/kit_update.py --out $(KIT_UPDATE_DIR)

# each bad kit or table must stop its script
KIT_UPDATE_TESTS_DIR ?= $(REPORTS_DIR)/kit_update_tests

kit-update-tests: $(KIT_UPDATE_DIR)/banned_cells.txt
	python3 flow/whatif_cases.py --banned $(KIT_UPDATE_DIR)/banned_cells.txt --scratch $(KIT_UPDATE_TESTS_DIR)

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
	@grep -A 4 "^rc " $(WHATIF_REPORT)

# What-if by path class on a routed database: sign-off's SPEF for the
# platform's RC, our own extraction with the updated rules, setup at SS and
# hold at SS and FF. Set WHATIF_ODB, WHATIF_SPEF_SS, WHATIF_SPEF_FF and
# WHATIF_DIR for another database.
WHATIF_DIR ?= $(REPORTS_DIR)/whatif_classes
WHATIF_SIGNOFF_SPEF ?= build/signoff/$(DESIGN_NAME)-$(FLOW_VARIANT)/parasitics
WHATIF_SPEF_SS ?= $(WHATIF_SIGNOFF_SPEF)/SS.spef
WHATIF_SPEF_FF ?= $(WHATIF_SIGNOFF_SPEF)/FF.spef
whatif_tables := $(addprefix $(WHATIF_DIR)/,platform_SS.tsv platform_FF.tsv updated_SS.tsv updated_FF.tsv)

whatif_table = WHATIF_PARASITICS=extraction WHATIF_CLOCK_TREE=1 WHATIF_REPORT=$(basename $@).txt WHATIF_PATHS=$@ \
  openroad -exit -no_init -threads $(REPORTS_THREADS) flow/whatif_rc.tcl > $(basename $@).log 2>&1 \
  || { tail -n 20 $(basename $@).log; rm -f $@; exit 1; }

$(WHATIF_DIR)/platform_SS.tsv: $(WHATIF_SPEF_SS)
$(WHATIF_DIR)/platform_FF.tsv: $(WHATIF_SPEF_FF)
$(WHATIF_DIR)/platform_%.tsv: $(WHATIF_ODB) $(kit_update_views) flow/whatif_rc.tcl
	@mkdir -p $(WHATIF_DIR)
	WHATIF_RUNS=platform WHATIF_CORNER=$* WHATIF_SPEF=$(WHATIF_SPEF_$*) $(whatif_table)

# The SS run extracts with the updated rules and keeps the SPEF for FF.
$(WHATIF_DIR)/updated_SS.tsv: $(WHATIF_ODB) $(kit_update_views) flow/whatif_rc.tcl
	@mkdir -p $(WHATIF_DIR)
	WHATIF_RUNS=updated WHATIF_CORNER=SS WHATIF_SPEF_KEEP=$(WHATIF_DIR)/updated.spef \
	  WHATIF_CENSUS=$(WHATIF_DIR)/census.txt $(whatif_table)

$(WHATIF_DIR)/updated_FF.tsv: $(WHATIF_DIR)/updated_SS.tsv
	WHATIF_RUNS=updated WHATIF_CORNER=FF WHATIF_SPEF=$(WHATIF_DIR)/updated.spef $(whatif_table)

whatif-classes: $(whatif_tables)
	python3 flow/banned_count.py --census $(WHATIF_DIR)/census.txt --banned $(KIT_UPDATE_DIR)/banned_cells.txt \
	  --report $(WHATIF_DIR)/banned_count.txt
	python3 flow/whatif_classes.py --tables $(whatif_tables) --banned $(KIT_UPDATE_DIR)/banned_cells.txt \
	  --census $(WHATIF_DIR)/census.txt --report $(WHATIF_DIR)/classes.txt

# each bad input must fail its report
report-tests: report-def $(KIT_UPDATE_DIR)/banned_cells.txt
	python3 tests/flow/run_report_cases.py --def $(REPORT_DEF) --banned $(KIT_UPDATE_DIR)/banned_cells.txt \
	  --macros $(MACRO_NAMES) --unrouted-odb $(FLOORPLAN_ODB)

# the final stage's query of V1 cuts too close corner to corner, on cases
# that must list a net, list none, or stop
.PHONY: via-corner-tests
via-corner-tests:
	python3 tests/flow/via_corners_cases.py

# layout picture: cell density, macros and port registers, without the wiring
LAYOUT_PICTURE_DB ?= $(FINAL_ODB)
LAYOUT_PICTURE ?= build/picture/$(DESIGN_NAME).png

.PHONY: layout-picture
layout-picture:
	@test -f $(LAYOUT_PICTURE_DB) || { echo "$(LAYOUT_PICTURE_DB) is missing: run the flow or set LAYOUT_PICTURE_DB"; exit 1; }
	@mkdir -p build/picture $(dir $(LAYOUT_PICTURE))
	openroad -python -exit -no_init -threads $(REPORTS_THREADS) flow/layout_image.py \
	  --db $(LAYOUT_PICTURE_DB) --png $(LAYOUT_PICTURE) > build/picture/layout_image.log 2>&1 \
	  || { tail -n 20 build/picture/layout_image.log; exit 1; }
	@grep " px, " build/picture/layout_image.log

# clock nets against their spanning tree and the clock arrivals, on the
# global-route database
clock-detours:
	@test -f $(GRT_ODB) || { echo "no global-route database $(GRT_ODB)"; exit 1; }
	PROBE_ODB=$(GRT_ODB) PROBE_OUT=$(GRT_DIR)/clock_detours \
	  openroad -exit -no_init -threads $(REPORTS_THREADS) flow/clock_detours.tcl > $(GRT_DIR)/clock_detours.log 2>&1 \
	  || { tail -n 20 $(GRT_DIR)/clock_detours.log; exit 1; }
	@head -n 5 $(GRT_DIR)/clock_detours.summary.txt

# clock insertion and its spread over flops, port registers, SRAMs and all
# registers on the final database, at SS, TT and FF, one corner a process
CLOCK_REPORT_ODB ?= $(FINAL_ODB)
CLOCK_REPORT_DIR ?= $(FLOW_BUILD)/reports

clock-report:
	@test -f $(CLOCK_REPORT_ODB) || { echo "$(CLOCK_REPORT_ODB) is missing: run the flow or set CLOCK_REPORT_ODB"; exit 1; }
	@mkdir -p $(CLOCK_REPORT_DIR)
	@rm -f $(CLOCK_REPORT_DIR)/clock_*.txt
	for corner in SS TT FF; do \
	  CLOCK_CORNER=$$corner CLOCK_ODB=$(CLOCK_REPORT_ODB) CLOCK_REPORT=$(CLOCK_REPORT_DIR)/clock_$$corner.txt \
	    openroad -exit -no_init -threads $(REPORTS_THREADS) flow/clock_report.tcl > $(CLOCK_REPORT_DIR)/clock_$$corner.log 2>&1 \
	    || { tail -n 20 $(CLOCK_REPORT_DIR)/clock_$$corner.log; exit 1; }; \
	done
	@cat $(CLOCK_REPORT_DIR)/clock_SS.txt $(CLOCK_REPORT_DIR)/clock_TT.txt $(CLOCK_REPORT_DIR)/clock_FF.txt
