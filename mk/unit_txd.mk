# Transmit data units: lint, cell counts and the smoke bench at every window depth

UNIT_TXD_DIR := build/unit_txd
UNIT_TXD_DEPTHS := 384 448 512 576
UNIT_TXD_RTL := rtl/arq_pkg.sv rtl/arq_clock_gate.sv rtl/arq_sram_256x256.sv rtl/arq_sram_256x32.sv \
  rtl/arq_tx_segmenter.sv rtl/arq_tx_buffer.sv
UNIT_TXD_BENCH := tests/unit/txd/txd_models.sv tests/unit/txd/arq_txd_tb.sv

.PHONY: unit_txd unit_txd_lint unit_txd_synth unit_txd_sim
unit_txd: unit_txd_lint unit_txd_sim

unit_txd_lint:
	mkdir -p $(UNIT_TXD_DIR)
	for unit in arq_tx_segmenter arq_tx_buffer; do \
	  for depth in $(UNIT_TXD_DEPTHS); do \
	    verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME --top-module $$unit -GWINDOW_BLOCKS=$$depth \
	      $(UNIT_TXD_RTL) tests/unit/txd/txd_models.sv || exit 1; \
	  done; \
	done

unit_txd_synth:
	mkdir -p $(UNIT_TXD_DIR)
	for unit in arq_tx_segmenter arq_tx_buffer; do \
	  UNIT=$$unit WINDOW_BLOCKS=512 UNIT_DIR=$(UNIT_TXD_DIR) \
	    yosys -q -l $(UNIT_TXD_DIR)/$$unit.synth.log -c tests/unit/txd/synth_unit.tcl || exit 1; \
	  grep -m1 "cells" $(UNIT_TXD_DIR)/$$unit.stat.txt; \
	done

unit_txd_sim:
	for depth in $(UNIT_TXD_DEPTHS); do \
	  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module arq_txd_tb \
	    -GWINDOW_BLOCKS=$$depth -Mdir $(UNIT_TXD_DIR)/sim_$$depth -o arq_txd_tb \
	    $(UNIT_TXD_RTL) $(UNIT_TXD_BENCH) > $(UNIT_TXD_DIR)/build_$$depth.log 2>&1 || exit 1; \
	  $(UNIT_TXD_DIR)/sim_$$depth/arq_txd_tb | tee $(UNIT_TXD_DIR)/sim_$$depth.log | grep -v '^-'; \
	  grep -q "^BENCH PASS" $(UNIT_TXD_DIR)/sim_$$depth.log || exit 1; \
	done
