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
# The chains in front of the stream ports' buffers, beside the pins, are of
# the library's hold buffer HB4xp67 (eco_repair.tcl). Its table at FF gives
# at least 37 ps at a 10 ps input edge and 0.72 fF, the next cell's input
# being 0.8 fF; at SS at least 68 ps, and up to 118 ps at a 40 ps edge and
# 1.44 fF, 125 ps with the late derate. One does the work of about four
# BUFx2 at FF, in 1.4 times the area and with two pins against eight. The
# platform's list of cells kept from synthesis and repair names it, with
# every other weak xp cell; the ECO places it by name, driving only the next
# cell of its chain or the port buffer beside it.
export ECO_PORT_HOLD_CELL          = HB4xp67_ASAP7_75t_R
export ECO_PORT_HOLD_CELL_FAST     = 37
export ECO_PORT_HOLD_CELL_SLOW_MIN = 68
export ECO_PORT_HOLD_CELL_SLOW     = 125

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
