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

# clock tree
export CTS_ROOT_BUF     = BUFx24_ASAP7_75t_L
export CTS_BUF_LIST     = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 30
export CTS_BUF_DISTANCE = 60
export CTS_GATE_SINKS   = 48
export CTS_GATE_CLUSTER_SIZE = 8
export CTS_GATE_CLUSTER_DIAMETER = 40
export CTS_EXTRA_ARGS   = -apply_ndr none -repair_clock_nets
export CTS_DELAY_BUF    = BUFx2_ASAP7_75t_L
export CTS_DELAY_BUF_PS = 15
export CTS_BALANCE_PS   = 12
export CTS_BALANCE_TARGET_PCT = 75
export CTS_BALANCE_ROUNDS = 8
export CTS_REPAIR_TNS_PCT = 100
export CTS_REPAIR_PASSES = 10
export HOLD_MARGIN_PS   = 10

# routing
export GRT_LAYER_ADJUSTMENTS = M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.1
export GRT_REPAIR_SETUP = 1
export GRT_REPAIR_HOLD  = 0
export GRT_REPAIR_TNS_PCT = 100
export GRT_REPAIR_PASSES = 10
export GRT_CONGESTION_ITERATIONS = 20
export DRT_END_ITERATION = 10
# Rows take the Vt of their cells, so each Vt needs its own fill.
export FILL_CELLS       = $(foreach tag,L R SL,FILLERxp5_ASAP7_75t_$(tag) FILLER_ASAP7_75t_$(tag) \
                          DECAPx1_ASAP7_75t_$(tag) DECAPx2_ASAP7_75t_$(tag) DECAPx4_ASAP7_75t_$(tag) \
                          DECAPx6_ASAP7_75t_$(tag) DECAPx10_ASAP7_75t_$(tag))
export GDS_ALLOW_EMPTY  = fakeram.*

# ECO on the routed database
export ECO_SLEW_MARGIN_PCT = 10
export ECO_REPAIR_PASSES = 10
export ECO_PORT_BUFFER  = BUFx4_ASAP7_75t_L

# second ECO round, on the extraction of the first round's route
# Port registers within 40 ps of the clock mean at SS (sign-off's bound is
# 47 ps; 180 gated port registers of the transmit segmenter sit at 34 to 38
# ps on route-02 and stay where they are), clock
# pins under 55 ps of slew at SS (sign-off's 60 ps at TT read 85 where SS
# read 89). Setup is repaired to 30 ps on the resizer's estimates, in up to
# four rounds: on route-02 each round's estimate read 27 to 38 ps better than
# the extraction of the unchanged nets after it (eco2 with 10 ps and three
# rounds: -17, -7 and +9 ps estimated; -49, -35 and -30 ps read).
export ECO2_PORT_SKEW_PS   = 40
export ECO2_CLOCK_SLEW_PS  = 55
export ECO2_LEAF_RADIUS_UM = 40
export ECO2_LEAF_FANOUT    = 24
export ECO2_LEAF_BUFFER    = BUFx12f_ASAP7_75t_L
export ECO2_LEAF_REPEATER  = BUFx12f_ASAP7_75t_L
export ECO2_SETUP_MARGIN_PS = 30
export ECO2_SETUP_ROUNDS   = 4
# useful skew: delay buffers of about 18 ps at SS (route-02's clkdelay
# cells), at most four on one clock pin
export ECO2_SKEW_STEP_PS   = 18
export ECO2_SKEW_MAX_BUFFERS = 4

# third ECO round, on the extraction of the second round's route
# Port register leaves of the second round move when over 40 ps from the
# mean, in up to four tries. Gated branches whose registers miss setup get
# up to five delay buffers (a BUFx2 in a chain: 17 ps at SS, taken as 11 ps
# at FF, which is more than it gives, so that hold keeps its margin), aiming
# at 25 ps of setup, and keeping 15 ps of data hold and 25 ps on the
# registers' outgoing paths. Wires are split where a
# load reads over 85% of the 320 ps slew limit on the extraction. The two
# nets of route-03's router markers are routed again.
export ECO3_PORT_SKEW_PS   = 40
export ECO3_SETUP_MARGIN_PS = 25
export ECO3_SKEW_HOLD_MARGIN_PS = 15
export ECO3_SKEW_MAX_BUFFERS = 5
export ECO3_DELAY_STEP_PS  = 17
export ECO3_DELAY_STEP_FAST_PS = 11
export ECO3_FEED_TRIES     = 4
export ECO3_SLEW_LIMIT_PS  = 320
export ECO3_WIRE_SLEW_PCT  = 85
export ECO3_WIRE_BUFFER    = BUFx12f_ASAP7_75t_L
export ECO3_SETUP_ROUNDS   = 3
# Hold at the ports is repaired as if the budgets' reference register came
# 12 ps later, for sign-off's own choice of it.
export ECO3_PORT_HOLD_EXTRA_PS = 12
export ECO3_REROUTE_NETS   = u_window_tracker/_27384_ u_window_tracker/_30131_
export ECO_ROUTE_TRIES     = 2

# fourth ECO round, on the extraction of the third round's route: data paths
# only, setup to 15 ps on the merged parasitics in up to three rounds, the
# same wire split and port hold room as the third round, and delay buffers
# beside at most 50 endpoints that the hold repair leaves
export ECO4_SETUP_MARGIN_PS = 15
export ECO4_SETUP_ROUNDS   = 3
export ECO4_SLEW_LIMIT_PS  = 320
export ECO4_WIRE_SLEW_PCT  = 85
export ECO4_WIRE_BUFFER    = BUFx12f_ASAP7_75t_L
export ECO4_PORT_HOLD_EXTRA_PS = 12
export ECO4_HOLD_BUFFERS_MAX = 50
