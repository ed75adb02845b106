# Unit benches of the control builder, the APB registers and the counters
UNIT_CB_DIR := build/unit_cb
UNIT_CB_COMMON := rtl/arq_pkg.sv rtl/arq_sync.sv rtl/arq_reset_sync.sv rtl/arq_clock_gate.sv tests/unit/cb/icg_model.sv
UNIT_CB_WINDOWS := 384 448 512 576
UNIT_CB_VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style

.PHONY: unit_cb
unit_cb: $(foreach w,$(UNIT_CB_WINDOWS),unit_cb_builder_$(w)) unit_cb_apb

define unit_cb_builder_rule
.PHONY: unit_cb_builder_$(1)
unit_cb_builder_$(1):
	@mkdir -p $(UNIT_CB_DIR)
	$(UNIT_CB_VERILATOR) -GWINDOW_BLOCKS=$(1) --top-module ctrl_builder_tb --Mdir $(UNIT_CB_DIR)/builder_$(1) \
	  $(UNIT_CB_COMMON) rtl/arq_ctrl_builder.sv tests/unit/cb/ctrl_builder_tb.sv > $(UNIT_CB_DIR)/builder_$(1).build.log 2>&1
	$(UNIT_CB_DIR)/builder_$(1)/Vctrl_builder_tb +verilator+quiet > $(UNIT_CB_DIR)/builder_$(1).log; grep -E "checked|BENCH" $(UNIT_CB_DIR)/builder_$(1).log
	grep -qx "BENCH PASS" $(UNIT_CB_DIR)/builder_$(1).log && ! grep -q "BENCH FAIL" $(UNIT_CB_DIR)/builder_$(1).log
endef

$(foreach w,$(UNIT_CB_WINDOWS),$(eval $(call unit_cb_builder_rule,$(w))))

.PHONY: unit_cb_apb
unit_cb_apb:
	@mkdir -p $(UNIT_CB_DIR)
	$(UNIT_CB_VERILATOR) --x-initial unique --x-assign unique --top-module apb_regs_tb --Mdir $(UNIT_CB_DIR)/apb \
	  $(UNIT_CB_COMMON) rtl/arq_counters.sv rtl/arq_apb_regs.sv tests/unit/cb/apb_regs_tb.sv > $(UNIT_CB_DIR)/apb.build.log 2>&1
	for seed in 1 2 3; do \
	  $(UNIT_CB_DIR)/apb/Vapb_regs_tb +verilator+quiet +verilator+rand+reset+2 +verilator+seed+$$seed > $(UNIT_CB_DIR)/apb_$$seed.log; \
	  grep -E "FIGURE|errors$$|BENCH" $(UNIT_CB_DIR)/apb_$$seed.log; \
	  grep -qx "BENCH PASS" $(UNIT_CB_DIR)/apb_$$seed.log && ! grep -q "BENCH FAIL" $(UNIT_CB_DIR)/apb_$$seed.log || exit 1; \
	done

# lint and trial synthesis of each unit
UNIT_CB_MODULES := arq_ctrl_builder arq_apb_regs arq_counters
UNIT_CB_LIB_SRC := $(FLOW_HOME)/platforms/asap7/lib/NLDM
UNIT_CB_LIB_DIR := $(UNIT_CB_DIR)/lib
UNIT_CB_LOGIC_LIBS := AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120
UNIT_CB_SEQ_LIB := $(UNIT_CB_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

.PHONY: unit_cb_lint unit_cb_synth
unit_cb_lint:
	@mkdir -p $(UNIT_CB_DIR)
	for m in $(UNIT_CB_MODULES); do \
	  verilator --lint-only -Wall -Wno-fatal --top-module $$m $(UNIT_CB_COMMON) rtl/$$m.sv > $(UNIT_CB_DIR)/$$m.lint.log 2>&1 || exit 1; \
	  echo "$$m: $$(grep -c '^%Warning' $(UNIT_CB_DIR)/$$m.lint.log) warnings, $$(grep '^%Warning' $(UNIT_CB_DIR)/$$m.lint.log | grep -c rtl/$$m.sv) in rtl/$$m.sv"; \
	done

$(UNIT_CB_LIB_DIR)/%.lib:
	@mkdir -p $(UNIT_CB_LIB_DIR)
	if [ -f $(UNIT_CB_LIB_SRC)/$*.lib.gz ]; then zcat $(UNIT_CB_LIB_SRC)/$*.lib.gz > $@; else cp $(UNIT_CB_LIB_SRC)/$*.lib $@; fi

unit_cb_synth: $(UNIT_CB_SEQ_LIB) $(foreach l,$(UNIT_CB_LOGIC_LIBS),$(UNIT_CB_LIB_DIR)/asap7sc7p5t_$(l).lib)
	for m in $(UNIT_CB_MODULES); do \
	  yosys -q -l $(UNIT_CB_DIR)/$$m.synth.log -p "read_liberty -lib $(UNIT_CB_SEQ_LIB); \
	    read_slang rtl/arq_pkg.sv rtl/arq_sync.sv rtl/arq_clock_gate.sv rtl/$$m.sv --top $$m; \
	    synth -top $$m -flatten; tee -o $(UNIT_CB_DIR)/$$m.generic.stat stat; \
	    dfflegalize -cell \$$_DFF_P_ 01; \
	    dfflibmap -liberty $(UNIT_CB_SEQ_LIB) -dont_use *x1p* -dont_use *xp* -dont_use *ASYNC*; \
	    abc -D 943 $(foreach l,$(UNIT_CB_LOGIC_LIBS),-liberty $(UNIT_CB_LIB_DIR)/asap7sc7p5t_$(l).lib) -dont_use *x1p* -dont_use *xp*; \
	    opt_clean; tee -o $(UNIT_CB_DIR)/$$m.asap7.stat stat" || exit 1; \
	  echo "$$m: $$(awk '/cells$$/ {print $$1; exit}' $(UNIT_CB_DIR)/$$m.generic.stat) generic cells, $$(awk '/cells$$/ {print $$1; exit}' $(UNIT_CB_DIR)/$$m.asap7.stat) ASAP7 cells, $$(awk '/DFF/ {s += $$1} END {print s}' $(UNIT_CB_DIR)/$$m.asap7.stat) flops"; \
	done

# the same benches in four-state simulation
.PHONY: unit_cb_icarus
unit_cb_icarus:
	@mkdir -p $(UNIT_CB_DIR)
	iverilog -g2012 -o $(UNIT_CB_DIR)/builder.vvp -s ctrl_builder_tb $(UNIT_CB_COMMON) rtl/arq_ctrl_builder.sv tests/unit/cb/ctrl_builder_tb.sv
	vvp -n $(UNIT_CB_DIR)/builder.vvp > $(UNIT_CB_DIR)/builder_icarus.log
	iverilog -g2012 -o $(UNIT_CB_DIR)/apb.vvp -s apb_regs_tb $(UNIT_CB_COMMON) rtl/arq_counters.sv rtl/arq_apb_regs.sv tests/unit/cb/apb_regs_tb.sv
	vvp -n $(UNIT_CB_DIR)/apb.vvp > $(UNIT_CB_DIR)/apb_icarus.log
	grep -qx "BENCH PASS" $(UNIT_CB_DIR)/builder_icarus.log && ! grep -q "BENCH FAIL" $(UNIT_CB_DIR)/builder_icarus.log
	grep -qx "BENCH PASS" $(UNIT_CB_DIR)/apb_icarus.log && ! grep -q "BENCH FAIL" $(UNIT_CB_DIR)/apb_icarus.log
	@echo "four-state runs pass"
