# vtf_dedupe flow settings (um unless named)

MACROS = fakeram_256x64 fakeram7_128x64
# Synthesis maps to LVT alone; the layout's repair may also take the flavours in VT.
SYNTH_VT = LVT
VT = LVT SLVT
CELL_FLAVOUR = L

CORE_MARGIN_X = 1.08
CORE_MARGIN_Y = 1.08
BANK_COLUMN_GAP = 2.16
BANK_GAP = 2.16
LIST_BOTTOM = 6.48
SOUTH_PIN_SPAN = 60.0

MACRO_HALO = 2.0
TAP_DISTANCE = 20
STRAP_PITCH = 5.4

MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M6
MIN_CLOCK_LAYER = M4
ROUTING_ADJUSTMENT = 0.25
PLACE_DENSITY = 0.70
MAX_FANOUT = 24
HOLD_MARGIN = 15
# After detailed routing, on the extracted wires: a few port registers of the lane queues read up to 23 ps less
# hold there than at the route stage's repair.
ROUTED_HOLD_MARGIN = 12
# The spares moved the placement, and the bank-to-append paths lost the headroom that release 1.3 had by chance
# (+51.6 ps at sign-off); repair now holds them to it.
SETUP_MARGIN = 50

# spare cell islands: sites between cells, grid pitch, the farthest a row point may lie from an island, and the spare
# flops' clocks
SPARE_GAP_SITES = 2
SPARE_PITCH_X = 25
SPARE_PITCH_Y = 30
SPARE_DISTANCE = 25
SPARE_CLOCKS = core_clk
