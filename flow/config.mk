# Walpole-ARQ flow settings, by stage

# design
export DESIGN_NAME   = walpole_arq
export PLATFORM      = asap7
export PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7
export SDC_FILE      = constraints/func.sdc
export SHIFT_SDC_FILE = constraints/shift.sdc
export CLOCK_PERIOD_PS = 943

# Vt: the first named gives flops, clock gates and clock buffers
export ASAP7_USE_VT  = LVT RVT SLVT

# macros
export MACRO_NAMES   = fakeram7_256x256 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# synthesis
# DFFHQx4 and DFFLQx4 have no scan twin, and latches none at all. The
# platform's own list (*x1p*, *xp*, SDF*, ICG*) is kept.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                        DFFHQx4_* DFFLQx4_* DFFLQN* DHLx* DLLx*
export RTL_CELLS      = ICGx1_ASAP7_75t_L
export SYNTH_KEEP_UNITS = arq_tx_segmenter arq_tx_buffer arq_window_tracker \
                        arq_slot_arbiter arq_ctrl_builder arq_rx_checker arq_rx_buffer \
                        arq_rx_tracker arq_rx_deliver arq_counters arq_apb_regs
export ABC_DRIVER_CELL = BUFx2_ASAP7_75t_L
export ABC_LOAD_IN_FF  = 3.898
export TIEHI_CELL_AND_PORT = TIEHIx1_ASAP7_75t_L H
export TIELO_CELL_AND_PORT = TIELOx1_ASAP7_75t_L L
export MIN_BUF_CELL_AND_PORTS = BUFx2_ASAP7_75t_L A Y

# floorplan
# Outline fixed at RTL freeze: 124,727 um2 of die, 1.5 times as high as wide,
# 51.96% starting utilization of the frozen netlist (limit 52%, within 1%).
export DIE_AREA         = 0 0 288.360 432.540
export CORE_AREA        = 2.160 2.160 286.200 430.380
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 1.5
export MACRO_HALO_UM    = 2.0
export CHANNEL_WIDTH_UM = 20.0
export M7_RESERVED_EVERY = 3
export PLACE_SITE       = asap7sc7p5t
export TAP_CELL_NAME    = TAPCELL_ASAP7_75t_L

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export POWER_LAYERS     = M1 M2 M5 M6 M8 M9

# scan
export SCAN_CHAINS      = 16
export SCAN_CHAINS_PCLK = 1

# placement
export PLACE_DENSITY    = 0.62
export PLACE_REPAIR_TIMING = 1
export PLACE_REPAIR_TNS_PCT = 0
export PLACE_REPAIR_PASSES = 10
# The gates of these outputs read the power-on and port reset synchronizers,
# which sit by the reset pins; placement moves them to their pins (place.tcl).
export PLACE_PORT_CONES = host_tx_tready host_rx_tvalid line_tx_valid line_rx_ready

# clock tree
export CTS_ROOT_BUF     = BUFx24_ASAP7_75t_L
export CTS_BUF_LIST     = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 30
export CTS_BUF_DISTANCE = 60
# Gate copies drive their flops with no buffer between where the flops lie
# within 40 um (half perimeter). Sign-off holds register clock pins to 60 ps
# of slew at TT: ICGx5 copies of up to 48 flops reached 117 ps on
# rebuild-02's routed block (2,362 pins over), and ICGx8DC copies of up to
# 24 flops estimate at 28 ps before routing.
export CTS_GATE_SINKS   = 24
export CTS_GATE_DIRECT_UM = 40
export CTS_GATE_CELL    = ICGx8DC_ASAP7_75t_L
export CTS_GATE_CLUSTER_SIZE = 8
export CTS_GATE_CLUSTER_DIAMETER = 40
export CTS_EXTRA_ARGS   = -apply_ndr none -repair_clock_nets
export CTS_DELAY_BUF    = BUFx2_ASAP7_75t_L
export CTS_DELAY_BUF_PS = 15
export CTS_BALANCE_PS   = 12
export CTS_BALANCE_TARGET_PCT = 75
export CTS_BALANCE_ROUNDS = 8
# Port registers are kept within 20 ps of the mean at SS and FF on the
# placement estimate, so that routing has room under sign-off's 47 ps.
export CTS_PORT_SKEW_PS = 20
export CTS_PORT_LEAF_BUFFER = BUFx12f_ASAP7_75t_L
# Scan chains are reordered by clock leaf after the tree. Branches within
# 1 ps of the latest one left count as equal and the nearest is taken.
export SCAN_REORDER_TOLERANCE_PS = 1
# Every switching port gets a buffer after the reorder, which stitches the
# scan ports again.
export PORT_BUFFER_CELL = BUFx4_ASAP7_75t_L
export CTS_REPAIR_TNS_PCT = 100
export CTS_REPAIR_PASSES = 10
export HOLD_MARGIN_PS   = 10

# routing
# At 0.25 on M6 the overflow during global routing sat over the SRAMs, and the
# router pushed the clock trunks that cross them out into the channels.
export GRT_LAYER_ADJUSTMENTS = M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.1 M7 0.1
export GRT_REPAIR_SETUP = 1
export GRT_REPAIR_HOLD  = 0
export GRT_REPAIR_TNS_PCT = 100
export GRT_REPAIR_PASSES = 10
export GRT_CONGESTION_ITERATIONS = 20
export DRT_END_ITERATION = 10
# The last repair round's route (flow/route_clean.sh) and the final stage's
# passes run up to 40 iterations: a route of rebuild-04 round 2's database
# took 21 to clear the 292 violations that the round left, and one of round
# 4's left 1 of 110 after 40. The last round repairs setup to 20 ps: after
# rebuild-04 round 4's repair read +10.2 ps on its merged estimate, sign-off
# of the routed result read -6.0 ps. The final stage makes at most two passes over what is left, and
# blocks each V1 cut that sits too close to another grown by 5 nm a side, so
# that the new cut is at least 23 nm off the old one.
export FINAL_DRT_END_ITERATION = 40
export FINAL_SETUP_MARGIN_PS = 20
export FINAL_FIX_PASSES = 2
export FINAL_FIX_GROW_UM = 0.005
# Rows take the Vt of their cells, so each Vt needs its own fill.
export FILL_CELLS       = $(foreach tag,L R SL,FILLERxp5_ASAP7_75t_$(tag) FILLER_ASAP7_75t_$(tag) \
                          DECAPx1_ASAP7_75t_$(tag) DECAPx2_ASAP7_75t_$(tag) DECAPx4_ASAP7_75t_$(tag) \
                          DECAPx6_ASAP7_75t_$(tag) DECAPx10_ASAP7_75t_$(tag))
export GDS_ALLOW_EMPTY  = fakeram.*

# repair after routing
# Rounds stop once the extraction shows setup of at least 3 ps, hold of at
# least 1 ps in both test control states and no slew miss. Loads over 85% of
# the 320 ps slew limit get a buffer beside their driver. Setup is repaired
# to 10 ps and hold to 4 ps on the merged parasitics, since each round's
# estimates of its own nets read 4 to 15 ps pessimistic on route-04.
# The nets that a round changes are estimated with the wire resistance and
# capacitance scaled by 1.2 and 1.3: routed among the kept wires, the 1,044
# nets of rebuild-02's second round came out with 1.22 times the resistance
# and 1.32 times the capacitance of their placement estimates (the nets that
# the round kept: 1.11 times the capacitance), and its worst path went from
# +0.5 ps on the merged parasitics to -49.4 ps extracted.
export POST_ROUTE_ROUNDS    = 4
export POST_ESTIMATE_R_SCALE = 1.2
export POST_ESTIMATE_C_SCALE = 1.3
export POST_CLEAN_SETUP_PS  = 3
export POST_CLEAN_HOLD_PS   = 1
export POST_SLEW_LIMIT_PS   = 320
export POST_WIRE_SLEW_PCT   = 85
export POST_WIRE_BUFFER     = BUFx12f_ASAP7_75t_L
export POST_SLEW_MARGIN_PCT = 15
export POST_SETUP_MARGIN_PS = 10
export POST_SETUP_ROUNDS    = 3
export POST_REPAIR_PASSES   = 10
export POST_HOLD_MARGIN_PS  = 4
# A hold buffer's delay at FF is taken as 45% of its delay at SS (BUFx2 on
# route-04: 33 ps at SS, 12 to 14 ps at FF), and the 1000 worst setup paths
# are searched for surplus ones.
export POST_HOLD_FAST_PCT   = 45
export POST_SURPLUS_PATHS   = 1000
export POST_HOLD_BUFFERS_MAX = 50
# A try of the touched nets' route that stops on a pin without access point
# is run again with the nets around that pin unrouted too (flow/eco_route.tcl);
# rebuild-02's second round routed on its second try.
export ECO_ROUTE_TRIES      = 6
# New cells of round N are named POST_ROUTE_PREFIX followed by N.
export POST_ROUTE_PREFIX    ?= post
# A list of cells that the first round swaps out, one name a line: none for
# the base, the update's banned cells for the kit-update ECO (mk/eco.mk).
export POST_BANNED_CELLS    ?=
