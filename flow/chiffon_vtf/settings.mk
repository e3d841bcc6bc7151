# chiffon_vtf flow settings (um unless named)

PARTITIONS = vtf_lane vtf_dedupe
# Synthesis maps to LVT alone; the layout's repair may also take SLVT, as in the partitions. The fabric's input paths
# into the write master's counters are the top's tightest, and with spares in the strip they came out at -3 ps.
SYNTH_VT = LVT
VT = LVT SLVT
CELL_FLAVOUR = L

CORE_MARGIN = 1.08
PARTITION_HALO = 1.08
PIN_CLEARANCE = 0.5

SAMPLE_PIN_SPAN = 100
AXI_PIN_SPAN = 99
WEST_PIN_MARGIN = 0.5

TAP_DISTANCE = 20
STRAP_PITCH = 10.8
M6_STRAP_PITCH = 5.4
M7_STRAP_PITCH = 10.8
FEED_PITCH = 25.0

NORTH_STAGES = g_lane_feed[2] g_lane_feed[3]

MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
MIN_CLOCK_LAYER = M4
ROUTING_ADJUSTMENT = 0.25
PLACE_DENSITY = 0.60
MAX_FANOUT = 24
HOLD_MARGIN = 10
HOLD_BUFFER_PERCENT = 60
CLOCK_SKEW = 30
CLOCK_CELLS = BUFx4 BUFx8 BUFx12 BUFx16f BUFx24
TRUNK_CELL = BUFx12
TRUNK_CELLS = BUFx12
CLOCK_DELAY_CELL = BUFx2
CLOCK_DELAY_TOLERANCE = 3
CLOCK_LATE_DERATE = 1.0
CTS_SETUP_MARGIN = 15
ROUTE_SETUP_MARGIN = 5
ECO_SETUP_MARGIN = 15
ECO_HOLD_MARGIN = 12
ECO_HOLD_SETUP_MARGIN = 25
CROSSING_HOLD_EXTRA = 10
INPUT_HOLD_EXTRA = 4
PARTITION_HOLD_EXTRA = 6
GATED_HOLD_EXTRA = 6
HOLD_CELLS = HB1xp67 HB2xp67 HB3xp67 HB4xp67

# spare cell islands: sites between cells, grid pitch, the farthest a row point may lie from an island, the spare
# flops' clocks, the
# modules that get an island of their own beside them, and the clock whose spare flops stand only there, so that
# the reg_clk tree and chain stay at the register end of the strip
SPARE_GAP_SITES = 2
SPARE_PITCH_X = 80
SPARE_PITCH_Y = 80
SPARE_DISTANCE = 60
SPARE_CLOCKS = core_clk reg_clk
SPARE_NEAR = u_axil_slave u_registers u_core_control
SPARE_NEAR_CLOCKS = reg_clk
