# Gate-level checks: scan shift, four-state reset and core reset in mid-traffic

GATE_DIR := build/gate
GATE_ODB ?= $(FINAL_ODB)
GATE_STITCH ?= $(CTS_REPAIR_DIR)/scan_chains.txt
GATE_NETLIST ?= $(GATE_DIR)/netlist/walpole_arq.v
GATE_TIMEOUT ?= 3600
GATE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
GATE_MACROS := tests/gate/fakeram7_256x256.v tests/gate/fakeram7_256x32.v
GATE_CELLS := $(GATE_DIR)/netlist/cells.v
gate_verdict = sh tests/gate/verdict.sh
gate_sim = timeout $(GATE_TIMEOUT) vvp -n

# The results of the checks asked for go first, so that a failed netlist step
# leaves none of them behind from an earlier run.
gate_results = $(patsubst gate-%,$(GATE_DIR)/%.txt,$(filter gate-scan gate-reset gate-r6 gate-tests,$(MAKECMDGOALS)))

.PHONY: gate-netlist gate-rtl gate-scan gate-reset gate-r6 gate-tests gate-clean

# netlist and cell models
gate-netlist:
	@mkdir -p $(GATE_DIR)/netlist
	@rm -f $(gate_results) $(GATE_CELLS)
	@if [ "$(GATE_NETLIST)" = "$(GATE_DIR)/netlist/walpole_arq.v" ]; then \
	  test -f $(GATE_ODB) || { echo "no database $(GATE_ODB)"; exit 1; }; \
	  GATE_ODB=$(GATE_ODB) GATE_NETLIST=$(GATE_NETLIST) openroad -exit -no_init -threads 1 \
	    tests/gate/write_netlist.tcl > $(GATE_DIR)/netlist/write.log 2>&1 \
	    || { tail -5 $(GATE_DIR)/netlist/write.log; exit 1; }; \
	fi
	@test -f $(GATE_NETLIST) || { echo "no netlist $(GATE_NETLIST)"; exit 1; }
	@python3 tests/gate/cell_models.py --netlist $(GATE_NETLIST) --models $(PLATFORM_DIR)/verilog/stdcell \
	  --skip $(MACRO_NAMES) --output $(GATE_CELLS)

# flat RTL that Icarus reads
gate-rtl:
	@mkdir -p $(GATE_DIR)/rtl
	@GATE_RTL_FILES="$(GATE_RTL)" GATE_RTL_NETLIST=$(GATE_DIR)/rtl/walpole_arq.v \
	  yosys -q -c tests/gate/elaborate.tcl > $(GATE_DIR)/rtl/elaborate.log 2>&1 \
	  || { tail -5 $(GATE_DIR)/rtl/elaborate.log; exit 1; }

# every chain traced against the stitch report, then shifted
gate-scan: gate-netlist
	@mkdir -p $(GATE_DIR)/scan
	@{ python3 tests/gate/scan_chains.py --netlist $(GATE_NETLIST) --stitch $(GATE_STITCH) \
	     --table $(GATE_DIR)/scan/chains.txt --include $(GATE_DIR)/scan/chains.vh \
	   && iverilog -g2012 -s scan_tb -I $(GATE_DIR)/scan -o $(GATE_DIR)/scan/scan.vvp \
	     tests/gate/scan_tb.v $(GATE_NETLIST) $(GATE_CELLS) $(GATE_MACROS) \
	   && $(gate_sim) $(GATE_DIR)/scan/scan.vvp; } > $(GATE_DIR)/scan/run.log 2>&1; \
	  $(gate_verdict) $$? SCAN $(GATE_DIR)/scan/run.log $(GATE_DIR)/scan.txt; status=$$?; \
	  tail -n 3 $(GATE_DIR)/scan.txt; exit $$status

# four-state run after both resets, on the RTL and on the netlist
gate-reset: gate-netlist gate-rtl
	@mkdir -p $(GATE_DIR)/reset
	@{ iverilog -g2012 -s reset_tb -o $(GATE_DIR)/reset/rtl.vvp tests/gate/reset_tb.v \
	     $(GATE_DIR)/rtl/walpole_arq.v $(GATE_MACROS) tests/models/ICGx1_ASAP7_75t_L.v \
	   && $(gate_sim) $(GATE_DIR)/reset/rtl.vvp; } > $(GATE_DIR)/reset/rtl.log 2>&1; \
	  $(gate_verdict) $$? RESET $(GATE_DIR)/reset/rtl.log $(GATE_DIR)/reset/rtl.txt; rtl=$$?; \
	  { iverilog -g2012 -s reset_tb -o $(GATE_DIR)/reset/netlist.vvp tests/gate/reset_tb.v \
	     $(GATE_NETLIST) $(GATE_CELLS) $(GATE_MACROS) \
	   && $(gate_sim) $(GATE_DIR)/reset/netlist.vvp; } > $(GATE_DIR)/reset/netlist.log 2>&1; \
	  $(gate_verdict) $$? RESET $(GATE_DIR)/reset/netlist.log $(GATE_DIR)/reset/netlist.txt; netlist=$$?; \
	  { echo "RTL:"; cat $(GATE_DIR)/reset/rtl.txt; echo "netlist $(GATE_NETLIST):"; \
	    cat $(GATE_DIR)/reset/netlist.txt; } > $(GATE_DIR)/reset.txt; \
	  if [ $$rtl -eq 0 ] && [ $$netlist -eq 0 ]; then echo PASS >> $(GATE_DIR)/reset.txt; \
	  else echo FAIL >> $(GATE_DIR)/reset.txt; fi; \
	  echo "reset RTL $$(tail -n 1 $(GATE_DIR)/reset/rtl.txt), netlist $$(tail -n 1 $(GATE_DIR)/reset/netlist.txt)"; \
	  [ $$rtl -eq 0 ] && [ $$netlist -eq 0 ]

# core reset in mid-traffic on the netlist
gate-r6: gate-netlist
	@mkdir -p $(GATE_DIR)/r6
	@{ iverilog -g2012 -s r6_tb -o $(GATE_DIR)/r6/r6.vvp tests/gate/r6_tb.v \
	     $(GATE_NETLIST) $(GATE_CELLS) $(GATE_MACROS) \
	   && $(gate_sim) $(GATE_DIR)/r6/r6.vvp; } > $(GATE_DIR)/r6/run.log 2>&1; \
	  $(gate_verdict) $$? R6 $(GATE_DIR)/r6/run.log $(GATE_DIR)/r6.txt; status=$$?; \
	  tail -n 2 $(GATE_DIR)/r6.txt; exit $$status

# Each check once on a bad input, where it must fail: a broken and an inverted
# chain in the netlist, an RTL copy whose line_tx_last register has lost its
# reset, and one whose pending bitmap gate has lost the reset from its enable.
bad_dir = $(GATE_DIR)/bad
bad_rtl = $(subst rtl/$(1),$(bad_dir)/$(2)/$(1),$(GATE_RTL))

gate-tests: gate-netlist
	@mkdir -p $(bad_dir)/scan $(bad_dir)/reset $(bad_dir)/r6
	@python3 tests/gate/scan_chains.py --netlist $(GATE_NETLIST) --stitch $(GATE_STITCH) \
	  --table $(bad_dir)/scan/reference.txt --include $(bad_dir)/scan/chains.vh > $(bad_dir)/scan/reference.log 2>&1 \
	  || { echo "the good netlist does not trace"; exit 1; }
	@failed=0; \
	for mode in break invert; do \
	  { python3 tests/gate/bad_netlist.py --netlist $(GATE_NETLIST) --stitch $(GATE_STITCH) \
	      --chain 3 --position 400 --mode $$mode --output $(bad_dir)/scan/$$mode.v \
	    && python3 tests/gate/scan_chains.py --netlist $(bad_dir)/scan/$$mode.v --stitch $(GATE_STITCH) \
	      --table $(bad_dir)/scan/$$mode.txt --include $(bad_dir)/scan/$$mode.vh; } > $(bad_dir)/scan/trace_$$mode.log 2>&1; \
	  $(gate_verdict) $$? TRACE $(bad_dir)/scan/trace_$$mode.log $(bad_dir)/scan/trace_$$mode.result fail || failed=1; \
	  { iverilog -g2012 -s scan_tb -I $(bad_dir)/scan -o $(bad_dir)/scan/$$mode.vvp \
	      tests/gate/scan_tb.v $(bad_dir)/scan/$$mode.v $(GATE_CELLS) $(GATE_MACROS) \
	    && $(gate_sim) $(bad_dir)/scan/$$mode.vvp; } > $(bad_dir)/scan/shift_$$mode.log 2>&1; \
	  $(gate_verdict) $$? SCAN $(bad_dir)/scan/shift_$$mode.log $(bad_dir)/scan/shift_$$mode.result fail || failed=1; \
	done; \
	sed '/^      line_tx_last <= 1.b0;$$/d' rtl/arq_slot_arbiter.sv > $(bad_dir)/reset/arq_slot_arbiter.sv; \
	{ ! cmp -s rtl/arq_slot_arbiter.sv $(bad_dir)/reset/arq_slot_arbiter.sv \
	  && GATE_RTL_FILES="$(call bad_rtl,arq_slot_arbiter.sv,reset)" GATE_RTL_NETLIST=$(bad_dir)/reset/walpole_arq.v \
	    yosys -q -c tests/gate/elaborate.tcl \
	  && iverilog -g2012 -s reset_tb -o $(bad_dir)/reset/reset.vvp tests/gate/reset_tb.v \
	    $(bad_dir)/reset/walpole_arq.v $(GATE_MACROS) tests/models/ICGx1_ASAP7_75t_L.v \
	  && $(gate_sim) $(bad_dir)/reset/reset.vvp; } > $(bad_dir)/reset/run.log 2>&1; \
	$(gate_verdict) $$? RESET $(bad_dir)/reset/run.log $(bad_dir)/reset/run.result fail || failed=1; \
	sed 's/fade_end | unit_reset)/fade_end)/' rtl/arq_window_tracker.sv > $(bad_dir)/r6/arq_window_tracker.sv; \
	{ ! cmp -s rtl/arq_window_tracker.sv $(bad_dir)/r6/arq_window_tracker.sv \
	  && GATE_RTL_FILES="$(call bad_rtl,arq_window_tracker.sv,r6)" GATE_RTL_NETLIST=$(bad_dir)/r6/walpole_arq.v \
	    yosys -q -c tests/gate/elaborate.tcl \
	  && iverilog -g2012 -s r6_tb -o $(bad_dir)/r6/r6.vvp tests/gate/r6_tb.v \
	    $(bad_dir)/r6/walpole_arq.v $(GATE_MACROS) tests/models/ICGx1_ASAP7_75t_L.v \
	  && $(gate_sim) $(bad_dir)/r6/r6.vvp; } > $(bad_dir)/r6/run.log 2>&1; \
	$(gate_verdict) $$? R6 $(bad_dir)/r6/run.log $(bad_dir)/r6/run.result fail || failed=1; \
	for result in scan/trace_break scan/shift_break scan/trace_invert scan/shift_invert reset/run r6/run; do \
	  if [ "$$(tail -n 1 $(bad_dir)/$$result.result)" = PASS ]; then echo "$$result: failed on the bad input"; \
	  else echo "$$result: did not fail on the bad input"; fi; \
	  grep -m 2 -E 'ERROR|[1-9][0-9]* unknown samples|FAIL|scan loads|inversions on' $(bad_dir)/$$result.result | sed 's/^/  /'; \
	done > $(GATE_DIR)/tests.txt; \
	if [ $$failed -eq 0 ]; then echo PASS >> $(GATE_DIR)/tests.txt; else echo FAIL >> $(GATE_DIR)/tests.txt; fi; \
	cat $(GATE_DIR)/tests.txt; exit $$failed

gate-clean:
	rm -rf $(GATE_DIR)
