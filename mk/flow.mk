# Physical flow stages, in order
#   synth         synthesis with our own script, hierarchy kept
#   floorplan     fixed outline, macros, pins, reserved M7 tracks, grid, scan swap
#   global_place  global placement and scan stitch by location
#   place         timing-driven repair and detailed placement
#   cts           clock trees, gate copies, balanced flops, port register leaves
#   cts_repair    scan chains reordered by clock leaf, setup and hold repair
#   grt           global routing with setup repair
#   drt           detailed routing and fill
#   post_route    repair rounds on the extraction, routing the touched nets
#   route_clean   a last repair round, its route run long enough to clear the router's violations
#   final         what the route leaves, found by query and routed again; GDS
#   views         hand-off views

include flow/config.mk

export FLOW_VARIANT ?= base
export FLOW_BUILD   ?= build/$(FLOW_VARIANT)
export FLOW_THREADS ?= 12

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
# Layer RC and extraction rules; the kit-update ECO names its own (mk/eco.mk).
export SET_RC_TCL     ?= $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES      ?= $(PLATFORM_DIR)/rcx_patterns.rules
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
export POST_ROUTE_DIR = $(FLOW_BUILD)/post_route
export ROUTE_CLEAN_DIR = $(FLOW_BUILD)/route_clean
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
POST_ROUTE_ODB = $(POST_ROUTE_DIR)/$(DESIGN_NAME).odb
POST_ROUTE_INPUT ?= $(DRT_ODB)
ROUTE_CLEAN_ODB = $(ROUTE_CLEAN_DIR)/$(DESIGN_NAME).odb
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
place_vars = PLACE_REPAIR_TIMING PLACE_REPAIR_TNS_PCT PLACE_REPAIR_PASSES PLACE_PORT_CONES DONT_USE_CELLS
cts_vars = CTS_PORT_SKEW_PS CTS_PORT_LEAF_BUFFER CTS_DELAY_BUF CTS_DELAY_BUF_PS CTS_BALANCE_PS CTS_BALANCE_TARGET_PCT CTS_BALANCE_ROUNDS CTS_GATE_CLUSTER_SIZE CTS_GATE_CLUSTER_DIAMETER CTS_EXTRA_ARGS CTS_ROOT_BUF CTS_BUF_LIST CTS_GATE_SINKS CTS_GATE_DIRECT_UM CTS_GATE_CELL CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE \
  DONT_USE_CELLS SLOW_LIB_FILES FAST_LIB_FILES
cts_repair_vars = CTS_PORT_SKEW_PS SCAN_REORDER_TOLERANCE_PS PORT_BUFFER_CELL CTS_REPAIR_TNS_PCT CTS_REPAIR_PASSES HOLD_MARGIN_PS DONT_USE_CELLS
grt_vars = GRT_REPAIR_HOLD GRT_REPAIR_SETUP GRT_CONGESTION_ITERATIONS GRT_LAYER_ADJUSTMENTS GRT_REPAIR_TNS_PCT GRT_REPAIR_PASSES HOLD_MARGIN_PS \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER DONT_USE_CELLS
drt_vars = DRT_END_ITERATION FILL_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER
post_route_vars = POST_ROUTE_ROUNDS POST_ESTIMATE_R_SCALE POST_ESTIMATE_C_SCALE POST_SLEW_LIMIT_PS POST_WIRE_SLEW_PCT POST_WIRE_BUFFER \
  POST_SLEW_MARGIN_PCT POST_SETUP_MARGIN_PS POST_SETUP_ROUNDS POST_REPAIR_PASSES POST_HOLD_MARGIN_PS POST_HOLD_FAST_PCT POST_SURPLUS_PATHS \
  POST_HOLD_BUFFERS_MAX POST_CLEAN_SETUP_PS POST_CLEAN_HOLD_PS CTS_DELAY_BUF ECO_ROUTE_TRIES \
  DONT_USE_CELLS GRT_LAYER_ADJUSTMENTS DRT_END_ITERATION FILL_CELLS \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER
route_clean_vars = $(post_route_vars) FINAL_SETUP_MARGIN_PS FINAL_DRT_END_ITERATION POST_ROUTE_PREFIX
final_vars = GDS_ALLOW_EMPTY FINAL_DRT_END_ITERATION FINAL_FIX_PASSES FINAL_FIX_GROW_UM ECO_ROUTE_TRIES FILL_CELLS \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER TECH_LEF SC_LEFS ADDITIONAL_LEFS
sdc_files = $(SDC_FILE) $(SHIFT_SDC_FILE)

.PHONY: synth floorplan global_place place cts cts_repair grt drt post_route route_clean final variant-views ci-flow check-flow check-flow-tests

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
	  --inputs $(GLOBAL_ODB) flow/common.tcl flow/place.tcl flow/mirror.tcl $(SDC_FILE) \
	  --vars $(place_vars) --outputs $(PLACED_ODB) -- \
	  sh -c '$(openroad_run) flow/place.tcl && MIRROR_ODB=$(PLACED_ODB) MIRROR_DEF=$(PLACE_DIR)/$(DESIGN_NAME).def $(openroad_run) flow/mirror.tcl'
	@cat $(PLACE_DIR)/summary.txt

cts: $(if $(FLOW_UPSTREAM),place)
	@$(run_stage) --stage $(CTS_DIR) \
	  --inputs $(PLACED_ODB) flow/common.tcl flow/cts.tcl flow/cts_ports.tcl $(SDC_FILE) \
	  --vars $(cts_vars) --outputs $(CTS_ODB) -- \
	  $(openroad_run) flow/cts.tcl
	@grep -m 4 -i "latency\|skew" $(CTS_DIR)/skew.txt || true

cts_repair: $(if $(FLOW_UPSTREAM),cts)
	@$(run_stage) --stage $(CTS_REPAIR_DIR) \
	  --inputs $(CTS_ODB) flow/common.tcl flow/cts_repair.tcl flow/scan_reorder.tcl flow/mirror.tcl $(SDC_FILE) \
	  --vars $(cts_repair_vars) --outputs $(CTS_REPAIR_ODB) -- \
	  sh -c '$(openroad_run) flow/cts_repair.tcl && MIRROR_ODB=$(CTS_REPAIR_ODB) $(openroad_run) flow/mirror.tcl'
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

# Repair rounds on the routed database: each times the block on its own
# extraction, repairs, and routes only the nets that it touched.
post_route: $(if $(FLOW_UPSTREAM),drt)
	@$(run_stage) --stage $(POST_ROUTE_DIR) \
	  --inputs $(POST_ROUTE_INPUT) flow/common.tcl flow/extract.tcl flow/post_route.tcl flow/post_route.sh \
	  flow/spef_merge.py flow/eco_route.tcl flow/eco_route.sh $(SDC_FILE) $(SET_RC_TCL) $(RCX_RULES) \
	  $(POST_BANNED_CELLS) --vars $(post_route_vars) --outputs $(POST_ROUTE_ODB) -- \
	  sh flow/post_route.sh $(POST_ROUTE_INPUT) $(POST_ROUTE_DIR)

# A last repair round on the rounds' database, with a larger setup margin,
# whose route runs up to FINAL_DRT_END_ITERATION iterations.
route_clean: $(if $(FLOW_UPSTREAM),post_route)
	@$(run_stage) --stage $(ROUTE_CLEAN_DIR) \
	  --inputs $(POST_ROUTE_ODB) flow/common.tcl flow/extract.tcl flow/post_route.tcl flow/route_clean.sh \
	  flow/spef_merge.py flow/eco_route.tcl flow/eco_route.sh $(SDC_FILE) $(SET_RC_TCL) $(RCX_RULES) \
	  $(POST_BANNED_CELLS) --vars $(route_clean_vars) --outputs $(ROUTE_CLEAN_ODB) -- \
	  sh flow/route_clean.sh $(POST_ROUTE_DIR) $(ROUTE_CLEAN_DIR)

# The nets that the router's report names or that have a V1 cut too close to
# another are routed again; then the GDS merges the routed DEF with the
# cells' layouts through the platform's layer map; the SRAM models have no
# layout of their own.
gds_files = $(foreach tag,$(vt_tags),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
final: $(if $(FLOW_UPSTREAM),route_clean)
	@$(run_stage) --stage $(FINAL_DIR) \
	  --inputs $(ROUTE_CLEAN_ODB) $(ROUTE_CLEAN_DIR)/$(DESIGN_NAME).def $(ROUTE_CLEAN_DIR)/route_drc.rpt flow/final.sh \
	  flow/via_corners.py flow/route_fix.tcl flow/common.tcl flow/eco_route.tcl flow/eco_route.sh $(SDC_FILE) $(SET_RC_TCL) \
	  --vars $(final_vars) --outputs $(FINAL_ODB) $(FINAL_GDS) -- \
	  sh flow/final.sh $(ROUTE_CLEAN_DIR) $(FINAL_DIR) "$(gds_files)"

# hand-off views of one variant's final database: GDS, LEF, netlist, Liberty
# and SPEF at each corner, SDC of each mode (make views writes the base's and
# the ECO's, mk/eco.mk)
variant-views: $(if $(FLOW_UPSTREAM),final)
	@$(run_stage) --stage $(VIEWS_DIR) \
	  --inputs $(FINAL_ODB) $(FINAL_GDS) flow/common.tcl flow/views.tcl $(sdc_files) $(RCX_RULES) \
	  --vars SLOW_LIB_FILES TYPICAL_LIB_FILES FAST_LIB_FILES RCX_RULES --outputs $(VIEWS_DIR)/$(DESIGN_NAME).lef -- \
	  sh -c 'for corner in SLOW TYPICAL FAST; do VIEW_CORNER=$$corner $(openroad_run) flow/views.tcl || exit 1; done; \
	    VIEW_CORNER=SLOW VIEW_MODE=func VIEW_SDC=$(SDC_FILE) $(openroad_run) flow/views.tcl || exit 1; \
	    VIEW_CORNER=SLOW VIEW_MODE=shift VIEW_SDC=$(SHIFT_SDC_FILE) $(openroad_run) flow/views.tcl || exit 1; \
	    cp $(FINAL_GDS) $(VIEWS_DIR)/'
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
