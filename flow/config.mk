# ldpc_slice flow settings, by stage

export DESIGN_NAME     = ldpc_slice
export DESIGN_NICKNAME = ldpc_slice
export PLATFORM        = asap7

# Synthesis
export VERILOG_FILES      = $(RTL_FILES)
ifneq ($(PORTS),)
export VERILOG_TOP_PARAMS = PORTS $(PORTS)
endif
export SDC_FILE           = $(PROJECT_DIR)/constraints/ldpc_slice_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 889
export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT
export SYNTH_ARGS         = -noabc
export ADDER_MAP_FILE     =
export SYNTH_HIERARCHICAL = 0
export ADDITIONAL_LEFS    = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef \
                            $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS    = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib \
                            $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY    = fake.*

# Floorplan
export CORE_UTILIZATION = 52
export ASPECT_RATIO     = 1.6
export CORE_MARGIN      = 1.08
export KEEPOUT_WIDTH    = 0.2
export KEEPOUT_HEIGHT   = 0.25
# Outline at RTL freeze (commit 7417be3): 52% of the scan netlist's area at 1.6:1
export DIE_SIZE         = 290.574 181.710

# Macros
# An LLR channel keeps rows for the hold buffers of the pair's 2 x 264 inputs. A message channel is
# for routing only, since rows that narrow would miss the M5 straps.
export LLR_CHANNEL      = 10.0
export MESSAGE_CHANNEL  = 6.0
export MACRO_HALO       = 1.0
export MACRO_GAP        = 4.0
export CHANNEL_MOUTH    = 5.0
# South-west LLR pair side by side (0) or stacked against the west edge (1)
export LLR_SOUTH_STACK  = 0
# Whether the floorplan check holds the south edge's east half free of macros and pins
export REVB_SOUTH_EDGE_FREE = 0

# Taps
export TAP_DISTANCE     = 25

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# The middle band is to stay at or under about 55% before the clock tree and repair.
export PLACE_DENSITY    = 0.55
# Free sites kept on each side of every cell in global placement and each legalization. Runs r05 and
# r06 left three quarters of the first detailed-route iteration's markers on M2 and M3, end-of-line
# keep-outs, shorts and spacing between the pins of abutting cells.
export CELL_PAD_SITES   = 1

# Clock tree
# Flops a clock gate copy may drive, and the half perimeter (um) of their group
export CTS_GATE_GROUP = 20
export CTS_GATE_SPAN  = 40

# Global routing
# Iterations of setup repair on global-route parasitics
export GRT_SETUP_ITERATIONS = 500

# Detailed routing
# DRT_END_ITER bounds the router's iterations, which run from 0 to DRT_END_ITER. Iteration 0 of run
# r08 took 1 h 33 min at 7 threads and 40 GB.
export DRT_END_ITER = 64

# Timing ECO on the routed database: setup and hold margins in ps, the slew and capacitance margin in
# percent of the limit
export ECO_SETUP_MARGIN = 20
export ECO_SLEW_MARGIN  = 10
export ECO_HOLD_MARGIN  = 10
# Longest net that a cell added by the ECO may drive without repeaters (um)
export ECO_MAX_NEW_WIRE = 30
export ECO_MAX_ITERATIONS = 2000
export ECO_DRT_END_ITER   = 64

# Setup by threshold-voltage swaps after the ECO's reroute: endpoints below SWAP_SETUP_MARGIN (ps) get
# faster flavors where the hold slack through the cell stays at SWAP_HOLD_MARGIN (ps) or more
export SWAP_SETUP_MARGIN = 10
export SWAP_HOLD_MARGIN  = 5
