# vtf_lane ECO settings (ps), on top of the lane's own

# Hold repair after routing aims at this margin only, which stays under the frozen lane's own hold slack at
# the fast corner, so that it pads the paths through the patch and leaves the frozen ones alone. Setup repair
# aims at the lane's SETUP_MARGIN, which the frozen lane's final stage already exceeds.
ECO_HOLD_MARGIN = 5

# Slew repair keeps this share (%) of the limit in hand, since the router's wires came out one ps over it at one
# buffer of the patch on the lane with spares.
ECO_SLEW_MARGIN = 5
