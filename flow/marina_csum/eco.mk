# Top level: settings of the timing ECO
#
# The ECO runs once on the global routes, ahead of detailed routing, and once
# on the routed top. Each run sets its own hold margin in the Makefile.

include $(dir $(lastword $(MAKEFILE_LIST)))routing.mk

# Setup: SLVT swaps on the worst path to each endpoint under the margin
export ECO_SETUP_MARGIN = 5
export ECO_SETUP_ROUNDS = 6

# Hold: a chain of buffers in front of each endpoint under the margin, at FF
# and at SS
# One BUFx2 of RVT adds about 9 ps at FF, and 25 to 35 ps at SS with its
# wire, as read from the first ECO on run 16t's global routes. Run 17t's top
# passed hold at FF after that ECO and missed by 9.8 ps at SS, which it had
# not measured.
export ECO_HOLD_CELL          = BUFx2_ASAP7_75t_R
export ECO_HOLD_CELL_FAST     = 9
export ECO_HOLD_CELL_SLOW_MIN = 25
export ECO_HOLD_CELL_SLOW     = 35
export ECO_HOLD_MAX_CELLS     = 8

# Slew repair sizes the nets that it changes with the wire RC of M2, the
# slowest of the layers that the top's short nets take
export ECO_REPAIR_WIRE_LAYER = M2

# Detailed routing of the changed nets on the routed top
export ECO_ROUTE_END_ITERATION = 20

# Engine inputs: a buffer beside each input pin over this slew at SS, in ps
# The engine was signed off with a BUFx4 driving each input; its Liberty view
# has no slew limit there and ignores the input slew.
export ECO_ENGINE_PIN_SLEW = 200
export ECO_ENGINE_PIN_CELL = BUFx4_ASAP7_75t_R
# Distance of each such buffer from the engine's edge, in um, past the
# 4.32 um pin-side keep-out
export ECO_ENGINE_PIN_REACH = 6
