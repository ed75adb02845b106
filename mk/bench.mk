# Testbench: the sign-off bench runs, the far-end pair check and the window depth check

BENCH_DIR := build/bench
BENCH_JOBS := 3
BENCH_TOP := walpole_arq_tb
BENCH_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_MODELS := $(BENCH_DIR)/models/fakeram7_256x256.v $(BENCH_DIR)/models/fakeram7_256x32.v tests/models/ICGx1_ASAP7_75t_L.v
BENCH_SOURCES = $(wildcard rtl/*.sv tb/*.sv tb/*.svh)

# same switches as the sign-off bench build
VERILATOR_BENCH := verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --cc --main --exe --prefix Vbench -o bench --x-initial unique --x-assign unique \
  --output-groups $(BENCH_JOBS) --output-split-cfuncs 1000 -Itb -Irtl -I.

.PHONY: bench bench-build far-end-pair depth-test powerup-test

# kit SRAM models with a plain write in place of the OR into the old word
$(BENCH_DIR)/models/%.v: $(FLOW_HOME)/platforms/asap7/verilog/%.v
	mkdir -p $(@D)
	sed -E 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' $< > $@

$(BENCH_DIR)/obj/bench: $(BENCH_SOURCES) $(BENCH_MODELS) design.json
	rm -rf $(BENCH_DIR)/obj
	$(VERILATOR_BENCH) --Mdir $(BENCH_DIR)/obj --top-module $(BENCH_TOP) $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 || (grep -m 5 '%Error' $(BENCH_DIR)/build.log; false)
	$(MAKE) -s -C $(BENCH_DIR)/obj -f Vbench.mk -j $(BENCH_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 > $(BENCH_DIR)/compile.log 2>&1

bench-build: $(BENCH_DIR)/obj/bench

# every plusargs entry of design.json, three at a time
bench: $(BENCH_DIR)/obj/bench
	mkdir -p $(BENCH_DIR)/logs
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(BENCH_DIR)/runs.txt
	xargs -P $(BENCH_JOBS) -I ARGS -d '\n' sh -c 'log=$(BENCH_DIR)/logs/$$(echo "ARGS" | tr -d "+" | tr " =" ",="); \
	  prlimit --stack=1000000000 $(BENCH_DIR)/obj/bench +verilator+seed+1 ARGS +period_ns=0.943 > $$log.log 2>&1; \
	  echo "ARGS: $$(grep -v -e "^- " -e "^FIGURE" $$log.log | tail -n 1) ($$(grep -o "cpu [0-9.]* s" $$log.log))"; \
	  grep "^FIGURE" $$log.log || true' < $(BENCH_DIR)/runs.txt | tee $(BENCH_DIR)/summary.txt
	! grep -q -v -e ': BENCH PASS (' -e '^FIGURE' $(BENCH_DIR)/summary.txt

# two far-end models back to back
far-end-pair:
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -j $(BENCH_JOBS) \
	  --top-module arq_far_end_pair_tb --Mdir $(BENCH_DIR)/pair -o pair \
	  tb/arq_tb_pkg.sv tb/arq_far_end.sv tb/arq_line_delay.sv tb/arq_host_source.sv tb/arq_frame_checker.sv \
	  tb/arq_far_end_pair_tb.sv > $(BENCH_DIR)/pair.log 2>&1 || (grep -m 5 '%Error' $(BENCH_DIR)/pair.log; false)
	for seed in 1 2 3; do $(BENCH_DIR)/pair/pair +seed=$$seed | grep -e ERROR -e BENCH; done

# the design at every allowed window depth, with a short bench run
DEPTHS := 384 448 512 576

depth-test: $(BENCH_MODELS)
	for depth in $(DEPTHS); do \
	  rm -rf $(BENCH_DIR)/depth_$$depth; \
	  $(VERILATOR_BENCH) --Mdir $(BENCH_DIR)/depth_$$depth --top-module $(BENCH_TOP) \
	    -DARQ_DUT=walpole_arq_depth -DARQ_DEPTH=$$depth \
	    $(BENCH_RTL) tests/depth/walpole_arq_depth.sv $(BENCH_MODELS) $(BENCH_FILES) > $(BENCH_DIR)/depth_$$depth.log 2>&1 \
	    || { grep -m 5 '%Error' $(BENCH_DIR)/depth_$$depth.log; exit 1; }; \
	  $(MAKE) -s -C $(BENCH_DIR)/depth_$$depth -f Vbench.mk -j $(BENCH_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $(BENCH_DIR)/depth_$$depth.log 2>&1 || exit 1; \
	  prlimit --stack=1000000000 $(BENCH_DIR)/depth_$$depth/bench +test=depth +seed=1 +period_ns=0.943 > $(BENCH_DIR)/depth_$$depth.run.log 2>&1; \
	  echo "WINDOW_BLOCKS $$depth: $$(grep -v -e '^- ' $(BENCH_DIR)/depth_$$depth.run.log | tail -n 1)"; \
	done | tee $(BENCH_DIR)/depth_summary.txt
	! grep -q -v 'BENCH PASS$$' $(BENCH_DIR)/depth_summary.txt

# Power-up from a random start: the idle run with every flop and variable at
# 1 and at eight random states. With both resets low the handshakes must be
# low at every clk edge, the first one included.
POWERUP_STARTS := 1 2 3 4 5 6 7 8

powerup-test: $(BENCH_DIR)/obj/bench
	mkdir -p $(BENCH_DIR)/powerup
	for start in ones $(POWERUP_STARTS); do \
	  if [ $$start = ones ]; then init="+verilator+rand+reset+1"; else init="+verilator+rand+reset+2 +verilator+seed+$$start"; fi; \
	  log=$(BENCH_DIR)/powerup/$$start.log; \
	  prlimit --stack=1000000000 $(BENCH_DIR)/obj/bench +verilator+seed+1 +test=idle +seed=12 +period_ns=0.943 $$init > $$log 2>&1; \
	  echo "start $$start: $$(grep -v -e '^- ' $$log | tail -n 1)"; \
	  grep -m 1 -e 'ERROR' $$log || true; \
	done | tee $(BENCH_DIR)/powerup/summary.txt
	! grep '^start' $(BENCH_DIR)/powerup/summary.txt | grep -q -v ': BENCH PASS$$'
