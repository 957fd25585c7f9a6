# Top level: settings from the clock tree on
#
# Kept apart from config.mk, so that the placed database stays valid while
# these change.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Repair at the slow and the fast corner, each with its own engine view
REGFILE_LIB = $(MACRO_DIR)/lib/NLDM/fakeregfile_128x64.lib
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ENGINE_ABSTRACT)/csum_engine_slow.lib $(REGFILE_LIB)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ENGINE_ABSTRACT)/csum_engine_fast.lib $(REGFILE_LIB)
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN  = 15

# Scan chains and clock gates before the tree
export SCAN_CHAINS      = 4
export SCAN_FIRST_PORT  = 0
export SCAN_BAND_UM     = 20
export CLOCK_GATE_SINKS = 24
# A clone whose flops spread over 137 um put two buffer levels behind its
# gate and clocked its port registers 56 ps after the rest.
export CLOCK_GATE_SPAN  = 30
export CLOCK_GATE_CELL  = ICGx4_ASAP7_75t_L
export FANOUT_TREE_CELL = BUFx4_ASAP7_75t_L
export FANOUT_TREE_SIZE = 24

# Clock trunk from the port to the engines and the register roots
# Run 14 routed the trunk on M4 and M5 and reached the engine pins in 271 ps.
# Clock nets that drive no register clock pin, the trunk among them, now route
# on M6 and M7 only. Steps of 280 um would save one buffer, but the tree
# builder then tried to buffer the fixed 279 um strip net (RSZ-3006).
export CLOCK_TRUNK      = 1
export CLOCK_TRUNK_CELL = BUFx16f_ASAP7_75t_SL
export CLOCK_TRUNK_STEP = 150
export CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_SL
# One cell is about 20 ps. Run 16's first tree clocked the west gates'
# registers at 470 ps and the strip west gates' at 509 ps at SS, against a
# mean of 490 ps over the port registers, so the first chain gained a cell and
# the second lost one.
# Every chain then lost two cells. Run 17t clocked the top's registers at 448
# to 508 ps and the reorder banks at up to 522 ps, against 387 to 467 ps in
# the engines, which set 134.9 ps of skew against the 100 ps allowed.
# With the trunk at the default rule, run 31's global routes clocked the
# west column and the spine stage at 479 to 488 ps (SS, mean), the strip's
# stores at 567 (west) and 614 ps (east), and the engines' pins at 372 to
# 376 ps, about 570 ps at their registers. The port budgets count from the
# mean, and the rst_n paths into the ingress missed setup by 162.5 ps. The
# west chains gain four cells, the east stores' chain loses two, and the
# strip west registers' one. The trunk is mostly wire and the chains are
# cells, so the chains move about 13 ps a cell at FF against 20 at SS, and
# the west column stays about 60 ps early at FF, which hold repair covers.
# Routed with the rest, the trunk kept leaving M6 and M7, and in run 37 the
# west column ran 180 ps ahead of the strip's port stages at FF, which took
# 14,089 hold buffers. The trunk is now routed first (fastroute_top.tcl):
# alone on run 37's placement it reached the west and east taps at 246 ps
# and the engines' pins at 264 ps at SS (184 and 183 ps at FF), and each
# chain cell took 22 ps at SS. From run 32's offsets between each root and
# its registers' mean, the chains below bring every root to about 460 ps at
# SS, the engines' registers' mean among them, with the west column about
# 25 ps later at SS, which the rst_n paths into the ingress need and which
# leaves it about as early at FF.
export CLOCK_ROOT_DELAY = divider 4 \
                         west_gates 6 west_registers 13 \
                         strip_west_gates 0 strip_west_registers 3 \
                         strip_east_gates 0 strip_east_registers 3 \
                         east_gates 0 east_registers 0
export MIN_CLK_ROUTING_LAYER = M6
# clk_lite's registers more than this far (um, Manhattan) from their median
# are moved onto the nearest of the rest before the tree (clock_trunk.tcl);
# in run 18t the slave's registers spanned 120 um in the strip and 12 stood
# 300 um away at the southwest corner
export CLOCK_LITE_GATHER = 150

# Clock tree: SLVT BUFx12 on M5 wires, repaired after the tree in POST_CTS_TCL
export CTS_BUF_LIST    = BUFx12_ASAP7_75t_SL
export CLOCK_LEAF_REACH = 40
export PRE_CTS_TCL     = $(PROJECT_ROOT)/flow/scripts/cts_pre.tcl
export POST_CTS_TCL    = $(PROJECT_ROOT)/flow/scripts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Repair after the tree, but for the stream inputs' hold, which the timing
# ECO on the global routes repairs. The tree's hold repair puts its buffers
# at the registers: in run 39 it made 4,860 BUFx2 cells, 3,833 of them in
# the west column, most of them in front of the ingress registers at the
# column's strip end. The ECO puts the chains of a port's registers in front
# of the port's buffer, beside its pin (eco_repair.tcl). With no hold repair
# here (run 40), the ECO left 85 endpoints of the AXI4-Lite slave short of
# hold, whose setup slack allowed fewer cells than its estimate of a cell's
# delay at SS asked; run 39's repair here, with its own delays, had fixed
# them.
export CTS_HOLD_KEEP_PORTS = tx_axis_t* rx_axis_t*

export FLOW_SDC        = $(PROJECT_ROOT)/flow/constraints/marina_csum_flow.sdc

# Routing and GDS
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/fastroute_top.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/fastroute_top_post.tcl

# Leave repair after global routing to the project's timing ECO
# In trial 15 the global routes left -16 ps of hold against the 15 ps margin
# and -25 ps of setup against 5, but the repair legalised the whole top after
# each buffer and was stopped after 3 hours. The ECO repairs both modes at
# both corners on the global routes, in the grt stage, and again on the
# extracted routes with the engine's final views, in the eco stage.
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/scripts/final_pre.tcl
