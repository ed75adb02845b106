# Physical flow: synthesis, floorplan with grid and scan swap, placement with scan stitch

include flow/config.mk

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export FLOW_VARIANT ?= base
export FLOW_BUILD   ?= build/$(FLOW_VARIANT)
export FLOW_THREADS ?= 8

RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
export RTL_FILES

# libraries of each corner, primary Vt first
vt_tags = $(patsubst %VT,%,$(ASAP7_USE_VT))
lib_dir = $(PLATFORM_DIR)/lib/NLDM
corner_libs = $(foreach vt,$(ASAP7_USE_VT), \
  $(lib_dir)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(lib_dir)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(lib_dir)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(lib_dir)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(lib_dir)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
export SLOW_LIB_FILES = $(strip $(call corner_libs,SS))
export FAST_LIB_FILES = $(strip $(call corner_libs,FF))
export TYPICAL_LIB_FILES = $(strip $(call corner_libs,TT))
export MACRO_LIBS     = $(ADDITIONAL_LIBS)
export SYNTH_LIBS     = $(SLOW_LIB_FILES)
export SYNTH_DFF_LIB  = $(lib_dir)/asap7sc7p5t_SEQ_$(firstword $(ASAP7_USE_VT))_SS_nldm_220123.lib
export TECH_LEF       = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEFS        = $(foreach tag,$(vt_tags),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
export SET_RC_TCL     = $(PLATFORM_DIR)/setRC.tcl
export MAKE_TRACKS    = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# stage folders and databases
export SYNTH_DIR      = $(FLOW_BUILD)/synth
export FLOORPLAN_DIR  = $(FLOW_BUILD)/floorplan
export GLOBAL_DIR     = $(FLOW_BUILD)/global_place
export PLACE_DIR      = $(FLOW_BUILD)/place
export CTS_DIR        = $(FLOW_BUILD)/cts
export CTS_REPAIR_DIR = $(FLOW_BUILD)/cts_repair
export GRT_DIR        = $(FLOW_BUILD)/grt
export DRT_DIR        = $(FLOW_BUILD)/drt
export ECO_DIR        = $(FLOW_BUILD)/eco
export ECO2_DIR       = $(FLOW_BUILD)/eco2
export ECO2_ROUTE_DIR = $(FLOW_BUILD)/eco2_route
export NET_NAMES_DIR  = $(FLOW_BUILD)/net_names
export ECO3_EXTRACT_DIR = $(FLOW_BUILD)/eco3_extract
export ECO3_DIR       = $(FLOW_BUILD)/eco3
export ECO3_ROUTE_DIR = $(FLOW_BUILD)/eco3_route
export ECO4_EXTRACT_DIR = $(FLOW_BUILD)/eco4_extract
export ECO4_DIR       = $(FLOW_BUILD)/eco4
export ECO4_ROUTE_DIR = $(FLOW_BUILD)/eco4_route
export FINAL_DIR      = $(FLOW_BUILD)/final
export VIEWS_DIR      = $(FLOW_BUILD)/views
SYNTH_NETLIST  = $(SYNTH_DIR)/$(DESIGN_NAME).v
FLOORPLAN_ODB  = $(FLOORPLAN_DIR)/$(DESIGN_NAME).odb
GLOBAL_ODB     = $(GLOBAL_DIR)/$(DESIGN_NAME).odb
PLACED_ODB     = $(PLACE_DIR)/$(DESIGN_NAME).odb
CTS_ODB        = $(CTS_DIR)/$(DESIGN_NAME).odb
CTS_REPAIR_ODB = $(CTS_REPAIR_DIR)/$(DESIGN_NAME).odb
GRT_ODB        = $(GRT_DIR)/$(DESIGN_NAME).odb
DRT_ODB        = $(DRT_DIR)/$(DESIGN_NAME).odb
ECO_ODB        = $(ECO_DIR)/$(DESIGN_NAME).odb
ECO2_ODB       = $(ECO2_DIR)/$(DESIGN_NAME)_repaired.odb
ECO2_ROUTE_ODB = $(ECO2_ROUTE_DIR)/$(DESIGN_NAME).odb
NET_NAMES_ODB  = $(NET_NAMES_DIR)/$(DESIGN_NAME).odb
ECO3_SPEF      = $(ECO3_EXTRACT_DIR)/$(DESIGN_NAME).spef
ECO3_ODB       = $(ECO3_DIR)/$(DESIGN_NAME)_repaired.odb
ECO3_ROUTE_ODB = $(ECO3_ROUTE_DIR)/$(DESIGN_NAME).odb
ECO4_SPEF      = $(ECO4_EXTRACT_DIR)/$(DESIGN_NAME).spef
ECO4_ODB       = $(ECO4_DIR)/$(DESIGN_NAME)_repaired.odb
ECO4_ROUTE_ODB = $(ECO4_ROUTE_DIR)/$(DESIGN_NAME).odb
FINAL_ODB      = $(FINAL_DIR)/$(DESIGN_NAME).odb
FINAL_GDS      = $(FINAL_DIR)/$(DESIGN_NAME).gds

run_stage = python3 flow/run_stage.py
openroad_run = openroad -exit -no_init -threads $(FLOW_THREADS)
# Stages hash the settings they read, not the whole settings file.
synth_vars = DESIGN_NAME ASAP7_USE_VT DONT_USE_CELLS RTL_CELLS CLOCK_PERIOD_PS SYNTH_KEEP_UNITS \
  ABC_DRIVER_CELL ABC_LOAD_IN_FF TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT MIN_BUF_CELL_AND_PORTS \
  SYNTH_LIBS SYNTH_DFF_LIB MACRO_LIBS
floorplan_vars = DIE_AREA CORE_AREA MACRO_HALO_UM CHANNEL_WIDTH_UM \
  M7_RESERVED_EVERY PLACE_SITE TAP_CELL_NAME MACRO_NAMES SC_LEFS ADDITIONAL_LEFS SLOW_LIB_FILES
global_vars = PLACE_DENSITY SCAN_CHAINS SCAN_CHAINS_PCLK MIN_ROUTING_LAYER MAX_ROUTING_LAYER
place_vars = PLACE_REPAIR_TIMING PLACE_REPAIR_TNS_PCT PLACE_REPAIR_PASSES DONT_USE_CELLS
cts_vars = CTS_DELAY_BUF CTS_DELAY_BUF_PS CTS_BALANCE_PS CTS_BALANCE_TARGET_PCT CTS_BALANCE_ROUNDS CTS_GATE_CLUSTER_SIZE CTS_GATE_CLUSTER_DIAMETER CTS_EXTRA_ARGS CTS_ROOT_BUF CTS_BUF_LIST CTS_GATE_SINKS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE \
  DONT_USE_CELLS SLOW_LIB_FILES FAST_LIB_FILES
cts_repair_vars = CTS_REPAIR_TNS_PCT CTS_REPAIR_PASSES HOLD_MARGIN_PS DONT_USE_CELLS
grt_vars = GRT_REPAIR_HOLD GRT_REPAIR_SETUP GRT_CONGESTION_ITERATIONS GRT_LAYER_ADJUSTMENTS GRT_REPAIR_TNS_PCT GRT_REPAIR_PASSES HOLD_MARGIN_PS \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER DONT_USE_CELLS
drt_vars = DRT_END_ITERATION FILL_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER
eco_vars = ECO_PORT_BUFFER ECO_SLEW_MARGIN_PCT ECO_REPAIR_PASSES HOLD_MARGIN_PS GRT_LAYER_ADJUSTMENTS DRT_END_ITERATION FILL_CELLS \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER DONT_USE_CELLS
eco2_vars = ECO2_PORT_SKEW_PS ECO2_CLOCK_SLEW_PS ECO2_LEAF_RADIUS_UM ECO2_LEAF_FANOUT ECO2_LEAF_BUFFER \
  ECO2_LEAF_REPEATER ECO2_SETUP_MARGIN_PS ECO2_SETUP_ROUNDS ECO2_SKEW_STEP_PS ECO2_SKEW_MAX_BUFFERS CTS_DELAY_BUF ECO_SLEW_MARGIN_PCT ECO_REPAIR_PASSES HOLD_MARGIN_PS \
  GRT_LAYER_ADJUSTMENTS DRT_END_ITERATION FILL_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER DONT_USE_CELLS
eco2_route_vars = DRT_END_ITERATION FILL_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER
eco3_vars = ECO3_PORT_SKEW_PS ECO3_SETUP_MARGIN_PS ECO3_SKEW_HOLD_MARGIN_PS ECO3_SKEW_MAX_BUFFERS \
  ECO3_DELAY_STEP_PS ECO3_DELAY_STEP_FAST_PS ECO3_FEED_TRIES ECO3_PORT_HOLD_EXTRA_PS \
  ECO3_SLEW_LIMIT_PS ECO3_WIRE_SLEW_PCT ECO3_WIRE_BUFFER ECO3_SETUP_ROUNDS ECO3_REROUTE_NETS CTS_DELAY_BUF \
  ECO_SLEW_MARGIN_PCT ECO_REPAIR_PASSES HOLD_MARGIN_PS DONT_USE_CELLS GRT_LAYER_ADJUSTMENTS \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER
eco4_vars = ECO4_SETUP_MARGIN_PS ECO4_SETUP_ROUNDS ECO4_SLEW_LIMIT_PS ECO4_WIRE_SLEW_PCT ECO4_WIRE_BUFFER \
  ECO4_PORT_HOLD_EXTRA_PS ECO4_HOLD_BUFFERS_MAX CTS_DELAY_BUF ECO_SLEW_MARGIN_PCT ECO_REPAIR_PASSES HOLD_MARGIN_PS \
  DONT_USE_CELLS GRT_LAYER_ADJUSTMENTS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER
eco_route_vars = ECO_ROUTE_TRIES DRT_END_ITERATION FILL_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  MIN_CLK_ROUTING_LAYER
final_vars = GDS_ALLOW_EMPTY
sdc_files = $(SDC_FILE) $(SHIFT_SDC_FILE)

.PHONY: synth floorplan global_place place cts cts_repair grt drt eco eco2 eco2_route net_names eco3_extract eco3 eco3_route eco4_extract eco4 eco4_route final views ci-flow check-flow check-flow-tests

synth:
	@mkdir -p $(SYNTH_DIR)
	@$(run_stage) --stage $(SYNTH_DIR) --inputs flow/synth.tcl $(RTL_FILES) \
	  --vars $(synth_vars) --outputs $(SYNTH_NETLIST) -- \
	  yosys -c flow/synth.tcl
	@python3 flow/synth_report.py $(SYNTH_DIR)/stat.txt

# Each stage makes its predecessor first; FLOW_UPSTREAM= runs one stage alone.
FLOW_UPSTREAM ?= 1

floorplan: $(if $(FLOW_UPSTREAM),synth)
	@$(run_stage) --stage $(FLOORPLAN_DIR) \
	  --inputs $(SYNTH_NETLIST) flow/common.tcl flow/floorplan.tcl flow/pdn.tcl \
	  flow/scan_swap.tcl $(SDC_FILE) --vars $(floorplan_vars) --outputs $(FLOORPLAN_ODB) -- \
	  $(openroad_run) flow/floorplan.tcl
	@cat $(FLOORPLAN_DIR)/summary.txt

global_place: $(if $(FLOW_UPSTREAM),floorplan)
	@$(run_stage) --stage $(GLOBAL_DIR) \
	  --inputs $(FLOORPLAN_ODB) flow/common.tcl flow/global_place.tcl flow/scan_stitch.tcl \
	  $(SDC_FILE) --vars $(global_vars) --outputs $(GLOBAL_ODB) -- \
	  $(openroad_run) flow/global_place.tcl
	@head -n $(SCAN_CHAINS) $(GLOBAL_DIR)/scan_chains.txt

place: $(if $(FLOW_UPSTREAM),global_place)
	@$(run_stage) --stage $(PLACE_DIR) \
	  --inputs $(GLOBAL_ODB) flow/common.tcl flow/place.tcl $(SDC_FILE) \
	  --vars $(place_vars) --outputs $(PLACED_ODB) -- \
	  $(openroad_run) flow/place.tcl
	@cat $(PLACE_DIR)/summary.txt

cts: $(if $(FLOW_UPSTREAM),place)
	@$(run_stage) --stage $(CTS_DIR) \
	  --inputs $(PLACED_ODB) flow/common.tcl flow/cts.tcl $(SDC_FILE) \
	  --vars $(cts_vars) --outputs $(CTS_ODB) -- \
	  $(openroad_run) flow/cts.tcl
	@grep -m 4 -i "latency\|skew" $(CTS_DIR)/skew.txt || true

cts_repair: $(if $(FLOW_UPSTREAM),cts)
	@$(run_stage) --stage $(CTS_REPAIR_DIR) \
	  --inputs $(CTS_ODB) flow/common.tcl flow/cts_repair.tcl $(SDC_FILE) \
	  --vars $(cts_repair_vars) --outputs $(CTS_REPAIR_ODB) -- \
	  $(openroad_run) flow/cts_repair.tcl
	@cat $(CTS_REPAIR_DIR)/summary.txt

grt: $(if $(FLOW_UPSTREAM),cts_repair)
	@$(run_stage) --stage $(GRT_DIR) \
	  --inputs $(CTS_REPAIR_ODB) flow/common.tcl flow/grt.tcl $(SDC_FILE) \
	  --vars $(grt_vars) --outputs $(GRT_ODB) -- \
	  $(openroad_run) flow/grt.tcl
	@cat $(GRT_DIR)/summary.txt

drt: $(if $(FLOW_UPSTREAM),grt)
	@$(run_stage) --stage $(DRT_DIR) \
	  --inputs $(GRT_ODB) flow/common.tcl flow/drt.tcl $(SDC_FILE) \
	  --vars $(drt_vars) --outputs $(DRT_ODB) -- \
	  $(openroad_run) flow/drt.tcl

# timing and electrical repair on the routed database, and routing of the
# nets that it touched
eco: $(if $(FLOW_UPSTREAM),drt)
	@$(run_stage) --stage $(ECO_DIR) \
	  --inputs $(DRT_DIR)/$(DESIGN_NAME)_routed.odb flow/common.tcl flow/eco_extract.tcl flow/eco.tcl \
	  $(SDC_FILE) --vars $(eco_vars) --outputs $(ECO_ODB) -- \
	  sh -c '$(openroad_run) flow/eco_extract.tcl && $(openroad_run) flow/eco.tcl && rm $(ECO_DIR)/$(DESIGN_NAME)_routed.spef'
	@cat $(ECO_DIR)/eco.txt $(ECO_DIR)/summary.txt

# a second round on the extraction of the first round's route: port
# registers and clock pin slew, then the same repairs
eco2: $(if $(FLOW_UPSTREAM),eco)
	@$(run_stage) --stage $(ECO2_DIR) \
	  --inputs $(ECO_DIR)/$(DESIGN_NAME)_routed.odb flow/common.tcl flow/extract.tcl flow/eco2.tcl flow/spef_drop_nets.py \
	  $(SDC_FILE) --vars $(eco2_vars) --outputs $(ECO2_ODB) -- \
	  sh -c 'EXTRACT_ODB=$(ECO_DIR)/$(DESIGN_NAME)_routed.odb EXTRACT_SPEF=$(ECO2_DIR)/$(DESIGN_NAME)_routed.spef $(openroad_run) flow/extract.tcl && $(openroad_run) flow/eco2.tcl && rm $(ECO2_DIR)/$(DESIGN_NAME)_routed.spef $(ECO2_DIR)/$(DESIGN_NAME)_edited.spef'
	@cat $(ECO2_DIR)/eco.txt $(ECO2_DIR)/summary.txt

eco2_route: $(if $(FLOW_UPSTREAM),eco2)
	@$(run_stage) --stage $(ECO2_ROUTE_DIR) \
	  --inputs $(ECO2_ODB) flow/common.tcl flow/eco2_route.tcl $(SDC_FILE) \
	  --vars $(eco2_route_vars) --outputs $(ECO2_ROUTE_ODB) -- \
	  $(openroad_run) flow/eco2_route.tcl
	@cat $(ECO2_ROUTE_DIR)/summary.txt

# nets that share an instance's name are renamed, since the SPEF name map
# holds both
net_names: $(if $(FLOW_UPSTREAM),eco2_route)
	@$(run_stage) --stage $(NET_NAMES_DIR) \
	  --inputs $(ECO2_ROUTE_ODB) flow/common.tcl flow/net_names.tcl \
	  --outputs $(NET_NAMES_ODB) -- \
	  $(openroad_run) flow/net_names.tcl
	@cat $(NET_NAMES_DIR)/renamed.txt

# a third round on the extraction of the second round's route: the port
# register leaves' feed points, useful skew at clock gates, long wires and the
# same repairs; its route keeps every wire that it did not touch
eco3_extract: $(if $(FLOW_UPSTREAM),net_names)
	@$(run_stage) --stage $(ECO3_EXTRACT_DIR) \
	  --inputs $(NET_NAMES_ODB) flow/common.tcl flow/extract.tcl --outputs $(ECO3_SPEF) -- \
	  sh -c 'EXTRACT_ODB=$(NET_NAMES_ODB) EXTRACT_SPEF=$(ECO3_SPEF) $(openroad_run) flow/extract.tcl'

eco3: $(if $(FLOW_UPSTREAM),eco3_extract)
	@$(run_stage) --stage $(ECO3_DIR) \
	  --inputs $(NET_NAMES_ODB) $(ECO3_SPEF) flow/common.tcl flow/eco3.tcl flow/spef_merge.py \
	  $(SDC_FILE) --vars $(eco3_vars) --outputs $(ECO3_ODB) -- \
	  sh -c '$(openroad_run) flow/eco3.tcl && rm $(ECO3_DIR)/estimate_*.spef $(ECO3_DIR)/merged_*.spef'
	@cat $(ECO3_DIR)/eco.txt $(ECO3_DIR)/summary.txt

eco3_route: $(if $(FLOW_UPSTREAM),eco3)
	@$(run_stage) --stage $(ECO3_ROUTE_DIR) \
	  --inputs $(ECO3_ODB) $(ECO3_DIR)/touched_nets.txt flow/common.tcl flow/eco_route.tcl flow/eco_route.sh \
	  $(SDC_FILE) --vars $(eco_route_vars) --outputs $(ECO3_ROUTE_ODB) -- \
	  env ROUTE_ROUND_DIR=$(ECO3_DIR) ROUTE_DIR=$(ECO3_ROUTE_DIR) sh flow/eco_route.sh
	@cat $(ECO3_ROUTE_DIR)/route.txt $(ECO3_ROUTE_DIR)/summary.txt

# a fourth round on the extraction of the third round's route: data paths
# only, with the constraints read afresh
eco4_extract: $(if $(FLOW_UPSTREAM),eco3_route)
	@$(run_stage) --stage $(ECO4_EXTRACT_DIR) \
	  --inputs $(ECO3_ROUTE_ODB) flow/common.tcl flow/extract.tcl --outputs $(ECO4_SPEF) -- \
	  sh -c 'EXTRACT_ODB=$(ECO3_ROUTE_ODB) EXTRACT_SPEF=$(ECO4_SPEF) $(openroad_run) flow/extract.tcl'

eco4: $(if $(FLOW_UPSTREAM),eco4_extract)
	@$(run_stage) --stage $(ECO4_DIR) \
	  --inputs $(ECO3_ROUTE_ODB) $(ECO4_SPEF) flow/common.tcl flow/eco4.tcl flow/spef_merge.py \
	  $(SDC_FILE) --vars $(eco4_vars) --outputs $(ECO4_ODB) -- \
	  sh -c '$(openroad_run) flow/eco4.tcl && rm $(ECO4_DIR)/estimate_*.spef $(ECO4_DIR)/merged_*.spef'
	@cat $(ECO4_DIR)/eco.txt $(ECO4_DIR)/summary.txt

eco4_route: $(if $(FLOW_UPSTREAM),eco4)
	@$(run_stage) --stage $(ECO4_ROUTE_DIR) \
	  --inputs $(ECO4_ODB) $(ECO4_DIR)/touched_nets.txt flow/common.tcl flow/eco_route.tcl flow/eco_route.sh \
	  $(SDC_FILE) --vars $(eco_route_vars) --outputs $(ECO4_ROUTE_ODB) -- \
	  env ROUTE_ROUND_DIR=$(ECO4_DIR) ROUTE_DIR=$(ECO4_ROUTE_DIR) sh flow/eco_route.sh
	@cat $(ECO4_ROUTE_DIR)/route.txt $(ECO4_ROUTE_DIR)/summary.txt

# The GDS merges the routed DEF with the cells' layouts through the
# platform's layer map; the SRAM models have no layout of their own.
gds_files = $(foreach tag,$(vt_tags),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
final: $(if $(FLOW_UPSTREAM),eco4_route)
	@$(run_stage) --stage $(FINAL_DIR) \
	  --inputs $(ECO4_ROUTE_ODB) $(ECO4_ROUTE_DIR)/$(DESIGN_NAME).def flow/final.sh \
	  --vars $(final_vars) --outputs $(FINAL_ODB) $(FINAL_GDS) -- \
	  sh flow/final.sh $(ECO4_ROUTE_DIR) $(FINAL_DIR) "$(gds_files)"

# hand-off views: Liberty and SPEF at each corner, LEF, netlist and SDC
views: $(if $(FLOW_UPSTREAM),final)
	@$(run_stage) --stage $(VIEWS_DIR) \
	  --inputs $(FINAL_ODB) flow/common.tcl flow/views.tcl $(SDC_FILE) \
	  --vars SLOW_LIB_FILES TYPICAL_LIB_FILES FAST_LIB_FILES --outputs $(VIEWS_DIR)/$(DESIGN_NAME).lef -- \
	  sh -c 'for corner in SLOW TYPICAL FAST; do VIEW_CORNER=$$corner $(openroad_run) flow/views.tcl || exit 1; done'
	@ls $(VIEWS_DIR)

# CI: the flow through global placement, both modes' constraints in full,
# the early sign-off and our own floorplan and scan checks
ci-flow: global_place
	@for sdc in $(sdc_files); do \
	  CHECK_ODB=$(GLOBAL_ODB) CHECK_SDC=$$sdc $(openroad_run) flow/check_sdc.tcl > $(GLOBAL_DIR)/check_$$(basename $$sdc .sdc).log 2>&1 \
	    || { tail -n 20 $(GLOBAL_DIR)/check_$$(basename $$sdc .sdc).log; exit 1; }; \
	  tail -n 1 $(GLOBAL_DIR)/check_$$(basename $$sdc .sdc).log; \
	done
	signoff run signoff/walpole_arq.toml --early $(GLOBAL_ODB)
	$(MAKE) check-flow CHECK_STAGE_DIR=$(GLOBAL_DIR)

check_lefs = $(SC_LEFS) $(ADDITIONAL_LEFS)
CHECK_STAGE_DIR ?= $(PLACE_DIR)

check-flow:
	python3 flow/check_floorplan.py --floorplan-def $(FLOORPLAN_DIR)/$(DESIGN_NAME).def \
	  --def $(CHECK_STAGE_DIR)/$(DESIGN_NAME).def --config flow/config.mk --lef $(check_lefs) \
	  --limits signoff/walpole_arq.limits.toml --report $(CHECK_STAGE_DIR)/checks.txt

# the constraint check must fail on constraints that leave an endpoint untimed
.PHONY: check-sdc-tests
check-sdc-tests: global_place
	@if CHECK_ODB=$(GLOBAL_ODB) CHECK_SDC=tests/cases/shift_without_reset_bound.sdc \
	    $(openroad_run) flow/check_sdc.tcl > $(GLOBAL_DIR)/check_bad_sdc.log 2>&1; then \
	  echo "check_sdc.tcl passed constraints without the reset bound"; exit 1; \
	fi
	@grep -q "unconstrained endpoints" $(GLOBAL_DIR)/check_bad_sdc.log \
	  || { tail -n 20 $(GLOBAL_DIR)/check_bad_sdc.log; exit 1; }
	@echo "check_sdc.tcl fails on shift_without_reset_bound.sdc, as it must"

# each bad input must fail its check
check-flow-tests:
	CHECK_STAGE_DIR=$(CHECK_STAGE_DIR) python3 tests/flow/run_cases.py --lef $(check_lefs) --limits signoff/walpole_arq.limits.toml
