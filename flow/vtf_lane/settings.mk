# vtf_lane flow settings (um unless named)

MACROS = fakeram7_64x256
# Synthesis maps to LVT alone; the layout's repair may also take the flavours in VT.
SYNTH_VT = LVT
VT = LVT SLVT
CELL_FLAVOUR = L

CORE_MARGIN_X = 1.08
CORE_MARGIN_Y = 1.08
STORE_CHANNEL = 10.0
STORE_GAP = 2.16
SOUTH_PIN_SPAN = 90.0

MACRO_HALO = 2.0
TAP_DISTANCE = 20
STRAP_PITCH = 5.4

MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M6
MIN_CLOCK_LAYER = M4
ROUTING_ADJUSTMENT = 0.25
PLACE_DENSITY = 0.70
MAX_FANOUT = 24
HOLD_MARGIN = 10
# After detailed routing, on the extracted wires: with the spares' islands the routed lane read +0.8 ps of hold at
# sign-off's fast corner where the route stage's repair had aimed at 10 ps.
ROUTED_HOLD_MARGIN = 10
# Sign-off's port reference register read the lane's input paths up to 10 ps later than the router's, which left
# +0.1 ps at the fast corner; the inputs get this much more.
ROUTED_INPUT_HOLD_EXTRA = 8
# Setup margin for the flat timing of the whole block, whose joint-input timing made some adder carry arcs up to
# 19 ps slower in two of the four lane instances than in the lane alone.
SETUP_MARGIN = 25

# spare cell islands: sites between cells, grid pitch, the farthest a row point may lie from an island, and the spare
# flops' clocks
SPARE_GAP_SITES = 2
SPARE_PITCH_X = 25
SPARE_PITCH_Y = 25
SPARE_DISTANCE = 25
SPARE_CLOCKS = core_clk
