# Receive path unit checks: lint, trial synthesis per unit and the smoke bench
UNIT_RX_DIR := build/unit_rx
UNIT_RX_UNITS := arq_rx_checker arq_rx_buffer arq_rx_tracker arq_rx_deliver
UNIT_RX_DEPTHS := 384 448 512 576
UNIT_RX_RTL := rtl/arq_pkg.sv rtl/arq_clock_gate.sv rtl/arq_reset_sync.sv rtl/arq_sram_256x256.sv rtl/arq_sram_256x32.sv \
  $(addprefix rtl/,$(addsuffix .sv,$(UNIT_RX_UNITS)))
UNIT_RX_BENCH := tests/unit/rx/icg_model.sv tests/unit/rx/fakeram_models.sv tests/unit/rx/rx_path_tb.sv
UNIT_RX_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: unit-rx unit-rx-lint unit-rx-synth unit-rx-timing unit-rx-sim

unit-rx: unit-rx-lint unit-rx-sim

unit-rx-lint:
	for unit in $(UNIT_RX_UNITS); do \
	  verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME --top-module $$unit \
	    $(UNIT_RX_RTL) tests/unit/rx/icg_model.sv tests/unit/rx/fakeram_models.sv || exit 1; \
	done

$(UNIT_RX_DIR)/lib/seq.lib:
	mkdir -p $(UNIT_RX_DIR)/lib
	for group in AO INVBUF OA SIMPLE; do \
	  zcat $(UNIT_RX_NLDM)/asap7sc7p5t_$${group}_RVT_SS_nldm_2*.lib.gz > $(UNIT_RX_DIR)/lib/$$group.lib; \
	done
	cp $(UNIT_RX_NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $@

unit-rx-synth: $(UNIT_RX_DIR)/lib/seq.lib
	for unit in $(UNIT_RX_UNITS); do \
	  UNIT=$$unit WINDOW_BLOCKS=512 LIB_DIR=$(UNIT_RX_DIR)/lib RTL_DIR=rtl \
	  REPORT=$(UNIT_RX_DIR)/$$unit.stat NETLIST=$(UNIT_RX_DIR)/$$unit.v \
	  yosys -q -c tests/unit/rx/synth_unit.tcl > $(UNIT_RX_DIR)/$$unit.synth.log 2>&1 || exit 1; \
	  grep -E "cells$$" $(UNIT_RX_DIR)/$$unit.stat | head -1; \
	done

unit-rx-timing: unit-rx-synth
	for unit in $(UNIT_RX_UNITS); do \
	  UNIT=$$unit LIB_DIR=$(UNIT_RX_DIR)/lib NETLIST=$(UNIT_RX_DIR)/$$unit.v \
	  openroad -no_init -exit tests/unit/rx/sta_unit.tcl > $(UNIT_RX_DIR)/$$unit.sta.log 2>&1 || exit 1; \
	  grep -E "^wns" $(UNIT_RX_DIR)/$$unit.sta.log; \
	done

unit-rx-sim:
	mkdir -p $(UNIT_RX_DIR)
	for depth in $(UNIT_RX_DEPTHS); do \
	  verilator --binary --timing -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDPARAM \
	    -GWINDOW_BLOCKS=$$depth --top-module rx_path_tb -Mdir $(UNIT_RX_DIR)/obj_$$depth \
	    $(UNIT_RX_RTL) $(UNIT_RX_BENCH) > $(UNIT_RX_DIR)/build_$$depth.log 2>&1 || exit 1; \
	  $(UNIT_RX_DIR)/obj_$$depth/Vrx_path_tb | tee $(UNIT_RX_DIR)/sim_$$depth.log | grep -E "FIGURE|BENCH|frames"; \
	  grep -q "^BENCH PASS" $(UNIT_RX_DIR)/sim_$$depth.log || exit 1; \
	done
