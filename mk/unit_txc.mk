# Unit checks of the window tracker and slot arbiter: lint, bench, synthesis and a quick timing check
UNIT_TXC_BUILD := build/unit_txc
UNIT_TXC_RTL := rtl/arq_pkg.sv rtl/arq_clock_gate.sv rtl/arq_reset_sync.sv rtl/arq_window_tracker.sv rtl/arq_slot_arbiter.sv
UNIT_TXC_BENCH := tests/unit/txc/icg_model.sv tests/unit/txc/txc_tb.sv
UNIT_TXC_TOPS := arq_window_tracker arq_slot_arbiter
UNIT_TXC_DEPTHS := 384 448 512 576
UNIT_TXC_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
UNIT_TXC_LIB := $(UNIT_TXC_BUILD)/lib

.PHONY: unit-txc unit-txc-lint unit-txc-bench unit-txc-synth unit-txc-timing

unit-txc: unit-txc-lint unit-txc-bench unit-txc-synth unit-txc-timing

unit-txc-lint:
	for depth in $(UNIT_TXC_DEPTHS); do \
	  for top in $(UNIT_TXC_TOPS); do \
	    verilator --lint-only -Wall -Wno-UNUSEDPARAM -GWINDOW_BLOCKS=$$depth --top-module $$top \
	      rtl/arq_pkg.sv rtl/arq_clock_gate.sv rtl/arq_reset_sync.sv tests/unit/txc/icg_model.sv rtl/$$top.sv || exit 1; \
	  done; \
	done

unit-txc-bench:
	mkdir -p $(UNIT_TXC_BUILD)
	for depth in $(UNIT_TXC_DEPTHS); do \
	  verilator --binary --timing -j 1 -Wno-fatal -Wno-DECLFILENAME --top-module txc_tb -GWINDOW_BLOCKS=$$depth \
	    --Mdir $(UNIT_TXC_BUILD)/obj_$$depth -o txc_tb $(UNIT_TXC_RTL) $(UNIT_TXC_BENCH) > $(UNIT_TXC_BUILD)/build_$$depth.log 2>&1 || exit 1; \
	  $(UNIT_TXC_BUILD)/obj_$$depth/txc_tb | tee $(UNIT_TXC_BUILD)/bench_$$depth.log; \
	  grep -q '^BENCH PASS' $(UNIT_TXC_BUILD)/bench_$$depth.log || exit 1; \
	done

# slow-corner LVT libraries, unpacked once
$(UNIT_TXC_LIB)/.done:
	mkdir -p $(UNIT_TXC_LIB)
	for group in SIMPLE AO OA INVBUF; do \
	  zcat $(UNIT_TXC_NLDM)/asap7sc7p5t_$${group}_LVT_SS_nldm_*.lib.gz > $(UNIT_TXC_LIB)/$${group}_LVT_SS.lib || exit 1; \
	done
	cp $(UNIT_TXC_NLDM)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(UNIT_TXC_LIB)/SEQ_LVT_SS.lib
	touch $@

unit-txc-synth: $(UNIT_TXC_LIB)/.done
	for top in $(UNIT_TXC_TOPS); do \
	  yosys -q -l $(UNIT_TXC_BUILD)/synth_$$top.log -p "read_liberty -lib $(UNIT_TXC_LIB)/SEQ_LVT_SS.lib; \
	    read_slang $(UNIT_TXC_RTL); synth -top $$top -flatten; \
	    dfflibmap -liberty $(UNIT_TXC_LIB)/SEQ_LVT_SS.lib; \
	    abc -D 943 -liberty $(UNIT_TXC_LIB)/SIMPLE_LVT_SS.lib -liberty $(UNIT_TXC_LIB)/AO_LVT_SS.lib \
	      -liberty $(UNIT_TXC_LIB)/OA_LVT_SS.lib -liberty $(UNIT_TXC_LIB)/INVBUF_LVT_SS.lib; \
	    opt_clean; hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L; \
	    tee -o $(UNIT_TXC_BUILD)/stat_$$top.txt stat; write_verilog -noattr $(UNIT_TXC_BUILD)/$$top.v" > /dev/null || exit 1; \
	done

unit-txc-timing: $(UNIT_TXC_LIB)/.done
	for top in $(UNIT_TXC_TOPS); do \
	  UNIT_TOP=$$top UNIT_BUILD=$(UNIT_TXC_BUILD) openroad -no_splash -threads 1 -exit tests/unit/txc/txc_timing.tcl \
	    > $(UNIT_TXC_BUILD)/timing_$$top.log 2>&1 || exit 1; \
	  grep -E '^(wns|tns)' $(UNIT_TXC_BUILD)/timing_$$top.log; \
	done
