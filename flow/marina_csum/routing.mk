# Top level: settings of the routing and GDS stages
#
# Kept apart from route.mk, which the scan and clock-tree stages read too.

include $(dir $(lastword $(MAKEFILE_LIST)))route.mk

# Detailed routing is bounded from the Makefile (TOP_ROUTE_END_ITERATION),
# saving each iteration. The first iteration took 27 minutes on 12 threads
# in run 17t.

# Merge the engine's own layout into the GDS
export ADDITIONAL_GDS = $(dir $(ENGINE_ABSTRACT))results/asap7/csum_engine/base/6_final.gds
