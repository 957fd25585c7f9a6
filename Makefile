# Marina-CSUM

SHELL := /usr/bin/env bash
.SHELLFLAGS := -eo pipefail -c

PROJECT_ROOT := $(abspath $(dir $(firstword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow

# ============================================================================
# Physical flow: engine partition csum_engine, then the top marina_csum
# ============================================================================
#
# Each stage runs in OpenROAD-flow-scripts with the project's hooks and keeps
# its databases under build/flow/DESIGN. A stage is run again only when the
# content of its inputs, or of the stage before it, has changed: its stamp
# holds the hash of both.

# Routing results depend on the thread count, so a rebuild keeps it
NUM_CORES ?= 12
FLOW_BUILD ?= $(PROJECT_ROOT)/build/flow

# Keep DFFHQx4 out: it has no scan twin. The platform overwrites this list in
# its own config, so it is given on the command line.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ENGINE_RTL = $(sort $(addprefix $(PROJECT_ROOT)/rtl/lib/,csum_clock_gate.sv csum_sram_64x256.sv csum_sram_256x64.sv) \
	$(wildcard $(PROJECT_ROOT)/rtl/engine/*.sv))
TOP_RTL = $(filter-out %/csum_sram_64x256.sv %/csum_sram_256x64.sv,\
	$(sort $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv $(PROJECT_ROOT)/rtl/top/*.sv)))
FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts

# A level's settings; CONFIG_csum_engine=FILE runs a check against others
CONFIG_csum_engine ?= $(PROJECT_ROOT)/flow/csum_engine/config.mk
CONFIG_marina_csum ?= $(PROJECT_ROOT)/flow/marina_csum/config.mk

# orfs DESIGN TARGETS [VARIABLE=VALUE ...]
orfs = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(CONFIG_$(1))) \
	WORK_HOME=$(FLOW_BUILD)/$(1) \
	PROJECT_ROOT=$(PROJECT_ROOT) \
	ENGINE_ABSTRACT=$(FLOW_BUILD)/csum_engine/abstract \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	$(3) $(2)

results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
stamp = $(FLOW_BUILD)/$(1)/stamps/$(2)

# stage DESIGN STAGE INPUTS PREVIOUS-STAGE OUTPUT COMMAND [SETTINGS]
define stage
	@mkdir -p $(FLOW_BUILD)/$(1)/stamps
	@hash=$$( { sha256sum $(3) | cut -d' ' -f1; \
	  cat $(if $(4),$(call stamp,$(1),$(4)),/dev/null); \
	  echo '$(FLOW_DONT_USE)'; $(if $(7),echo '$(7)';) } | sha256sum | cut -c1-16 ); \
	if [ -f $(5) ] && [ "$$(cat $(call stamp,$(1),$(2)) 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1) $(2): up to date ($$hash)"; \
	else \
	  echo "$(1) $(2): inputs changed ($$hash), running"; \
	  rm -f $(call stamp,$(1),$(2)); \
	  { $(6); } || exit 1; \
	  echo $$hash > $(call stamp,$(1),$(2)); \
	fi
endef

ENGINE_NETLIST_INPUTS = $(ENGINE_RTL) \
	$(PROJECT_ROOT)/flow/csum_engine/config.mk \
	$(FLOW_SCRIPTS)/synth.tcl
ENGINE_SYNTH_INPUTS = $(PROJECT_ROOT)/flow/constraints/csum_engine_func.sdc
ENGINE_FLOORPLAN_INPUTS = $(PROJECT_ROOT)/flow/csum_engine/config.mk \
	$(FLOW_SCRIPTS)/scan_swap.tcl \
	$(FLOW_SCRIPTS)/outline_engine.tcl \
	$(FLOW_SCRIPTS)/floorplan_engine.tcl \
	$(FLOW_SCRIPTS)/pdn_engine.tcl \
	$(FLOW_SCRIPTS)/pdn_engine_rows.tcl
ENGINE_PLACE_INPUTS = $(PROJECT_ROOT)/flow/csum_engine/config.mk \
	$(PROJECT_ROOT)/flow/constraints/csum_engine_func.sdc \
	$(PROJECT_ROOT)/flow/constraints/csum_engine_shift.sdc
ENGINE_ABSTRACT_INPUTS = $(FLOW_SCRIPTS)/abstract.tcl $(FLOW_SCRIPTS)/abstract_checks.tcl \
	$(FLOW_SCRIPTS)/liberty_checks.py \
	$(PROJECT_ROOT)/flow/constraints/csum_engine_func.sdc

.PHONY: engine-synth engine-floorplan engine-place engine-abstract
# The netlist is redone for the RTL and the script, the database for the SDC
engine-synth:
	$(call stage,csum_engine,netlist,$(ENGINE_NETLIST_INPUTS),,$(call results,csum_engine)/1_2_yosys.v,\
	  $(call orfs,csum_engine,do-yosys-canonicalize do-yosys))
	$(call stage,csum_engine,synth,$(ENGINE_SYNTH_INPUTS),netlist,$(call results,csum_engine)/1_synth.odb,\
	  cp $(ENGINE_SYNTH_INPUTS) $(call results,csum_engine)/1_2_yosys.sdc && \
	  $(call orfs,csum_engine,do-1_synth))

engine-floorplan: engine-synth
	$(call stage,csum_engine,floorplan,$(ENGINE_FLOORPLAN_INPUTS),synth,$(call results,csum_engine)/2_floorplan.odb,\
	  $(call orfs,csum_engine,do-floorplan))

engine-place: engine-floorplan
	$(call stage,csum_engine,place,$(ENGINE_PLACE_INPUTS),floorplan,$(call results,csum_engine)/3_6_place_repair_timing.odb,\
	  $(call orfs,csum_engine,do-place do-3_6_place_repair_timing) && \
	  $(call orfs,csum_engine,run,RUN_SCRIPT=$(FLOW_SCRIPTS)/check_placed.tcl RUN_LOG_NAME_STEM=3_check_func CHECK_MODE=func) && \
	  $(call orfs,csum_engine,run,RUN_SCRIPT=$(FLOW_SCRIPTS)/check_placed.tcl RUN_LOG_NAME_STEM=3_check_shift CHECK_MODE=shift))

# Late stages read the level's route.mk, which includes its config.mk
# orfs_late DESIGN TARGETS [VARIABLE=VALUE ...]
orfs_late = $(call orfs,$(1),$(2),DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/route.mk $(3))

# Routing and GDS also read the level's routing.mk, which includes route.mk
orfs_routing = $(call orfs,$(1),$(2),DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/routing.mk $(3))

# Detailed routing saves each iteration and resumes from the newest saved one
# when the global route and the routing settings are unchanged, so that a
# stop loses one iteration. ENGINE_ROUTE_END_ITERATION and
# TOP_ROUTE_END_ITERATION bound each run of the router, which counts its
# iterations from 0 again when it resumes. Each level has its own, since the
# top's routing waits on the engine's stage, which a shared bound would run
# again.
DETAIL_ROUTE_SCRIPTS = $(FLOW_SCRIPTS)/detail_route.tcl
# The top's router first routes again the nets whose wire reaches a pin away
# from its access points (detail_route_top.tcl), so that it can resume
ROUTE_SCRIPT_csum_engine = $(FLOW_SCRIPTS)/detail_route.tcl
ROUTE_SCRIPTS_csum_engine = $(DETAIL_ROUTE_SCRIPTS)
ROUTE_SCRIPT_marina_csum = $(FLOW_SCRIPTS)/detail_route_top.tcl
ROUTE_SCRIPTS_marina_csum = $(DETAIL_ROUTE_SCRIPTS) $(FLOW_SCRIPTS)/detail_route_top.tcl \
	$(FLOW_SCRIPTS)/pin_window.tcl $(FLOW_SCRIPTS)/eco_trunk.tcl
ENGINE_ROUTE_END_ITERATION ?= 64
# Run 17t's top reached 67 markers in 12 iterations, and each later one took
# 16 to 20 minutes for a few markers. The top's ECO stage routes the nets of
# any that are left again.
TOP_ROUTE_END_ITERATION ?= 16

# detail_route DESIGN END-ITERATION [VARIABLE=VALUE ...]
define detail_route
key=$$( { cat $(call stamp,$(1),grt); sha256sum $(PROJECT_ROOT)/flow/$(1)/routing.mk $(ROUTE_SCRIPTS_$(1)) | cut -d' ' -f1; } \
	  | sha256sum | cut -c1-16 ); \
	$(call orfs_routing,$(1),run,RUN_SCRIPT=$(ROUTE_SCRIPT_$(1)) RUN_LOG_NAME_STEM=5_2_route \
	  DETAILED_ROUTE_KEY=$$key DETAILED_ROUTE_END_ITERATION=$(2) $(3))
endef

ENGINE_STITCH_INPUTS = $(FLOW_SCRIPTS)/prepare_cts.tcl \
	$(FLOW_SCRIPTS)/scan_stitch.tcl $(FLOW_SCRIPTS)/clock_gate_split.tcl \
	$(FLOW_SCRIPTS)/fanout_tree.tcl \
	$(PROJECT_ROOT)/flow/csum_engine/route.mk \
	$(PROJECT_ROOT)/flow/constraints/csum_engine_flow.sdc
ENGINE_CTS_INPUTS = $(PROJECT_ROOT)/flow/csum_engine/route.mk \
	$(PROJECT_ROOT)/flow/constraints/csum_engine_flow.sdc \
	$(FLOW_SCRIPTS)/cts_pre.tcl $(FLOW_SCRIPTS)/cts_post.tcl
ENGINE_GRT_INPUTS = $(PROJECT_ROOT)/flow/csum_engine/route.mk $(FLOW_SCRIPTS)/fastroute_engine.tcl
ENGINE_ROUTE_INPUTS = $(PROJECT_ROOT)/flow/csum_engine/routing.mk $(DETAIL_ROUTE_SCRIPTS)
ENGINE_FINISH_INPUTS = $(PROJECT_ROOT)/flow/csum_engine/route.mk \
	$(PROJECT_ROOT)/flow/csum_engine/routing.mk \
	$(FLOW_SCRIPTS)/final_pre.tcl

.PHONY: engine-stitch engine-cts engine-grt engine-route engine-eco engine-finish
# Stitch the chains and split the clock gates into the database that the
# clock tree starts from
engine-stitch: engine-place
	$(call stage,csum_engine,stitch,$(ENGINE_STITCH_INPUTS),place,$(call results,csum_engine)/3_place.odb,\
	  $(call orfs_late,csum_engine,run,RUN_SCRIPT=$(FLOW_SCRIPTS)/prepare_cts.tcl RUN_LOG_NAME_STEM=3_7_prepare_cts))

engine-cts: engine-stitch
	$(call stage,csum_engine,cts,$(ENGINE_CTS_INPUTS),stitch,$(call results,csum_engine)/4_cts.odb,\
	  $(call orfs_late,csum_engine,do-4_1_cts do-4_cts))

engine-grt: engine-cts
	$(call stage,csum_engine,grt,$(ENGINE_GRT_INPUTS),cts,$(call results,csum_engine)/5_1_grt.odb,\
	  $(call orfs_late,csum_engine,do-5_1_grt))

engine-route: engine-grt
	$(call stage,csum_engine,route,$(ENGINE_ROUTE_INPUTS),grt,$(call results,csum_engine)/5_route.odb,\
	  $(call detail_route,csum_engine,$(ENGINE_ROUTE_END_ITERATION)) && \
	  $(call orfs_routing,csum_engine,do-5_3_fillcell do-5_route do-5_route.sdc) && \
	  cp $(call results,csum_engine)/5_route.odb $(call results,csum_engine)/5_route_routed.odb,\
	  end iteration $(ENGINE_ROUTE_END_ITERATION))

# ECO on the routed database
# The route stage leaves its database as 5_route_routed.odb, and the ECO
# writes 5_route.odb from it, which finish then reads.
ECO_INPUTS = $(FLOW_SCRIPTS)/eco_swap.tcl $(FLOW_SCRIPTS)/eco_apply.tcl
ENGINE_ECO_INPUTS = $(ECO_INPUTS) $(PROJECT_ROOT)/flow/constraints/csum_engine_func.sdc

engine-eco: engine-route
	$(call stage,csum_engine,eco,$(ENGINE_ECO_INPUTS),route,$(call results,csum_engine)/5_route.odb,\
	  $(call orfs_routing,csum_engine,run,RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_swap.tcl RUN_LOG_NAME_STEM=5_4_eco) && \
	  $(call orfs_routing,csum_engine,run,RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_apply.tcl RUN_LOG_NAME_STEM=5_4_eco_apply))

engine-finish: engine-eco
	$(call stage,csum_engine,finish,$(ENGINE_FINISH_INPUTS),eco,$(call results,csum_engine)/6_final.gds,\
	  $(call orfs_routing,csum_engine,do-finish do-gds))

# Views from global routing
# The top is synthesized, placed, stitched, given its tree and routed on
# these, while the engine is routed in detail, and is repaired on the final
# views in its ECO stage. One session a corner, so that each view gets its
# own corner's delays.
ENGINE_EARLY_DIR = $(FLOW_BUILD)/csum_engine/abstract_grt
ENGINE_FINAL_DIR = $(FLOW_BUILD)/csum_engine/abstract

# engine_view SOURCE CORNER DIRECTORY LOG
# The model from write_timing_model, then each input's setup and hold as
# tables of the clock and input slews, measured in the engine's own timing
# (abstract_checks.tcl, liberty_checks.py)
define engine_view
$(call orfs,csum_engine,run,RUN_SCRIPT=$(FLOW_SCRIPTS)/abstract.tcl RUN_LOG_NAME_STEM=$(4)_$(2) \
	  ABSTRACT_SOURCE=$(1) ABSTRACT_CORNER=$(2) ABSTRACT_DIR=$(3)) && \
	$(call orfs,csum_engine,run,RUN_SCRIPT=$(FLOW_SCRIPTS)/abstract_checks.tcl RUN_LOG_NAME_STEM=$(4)_checks_$(2) \
	  ABSTRACT_SOURCE=$(1) ABSTRACT_CORNER=$(2) ABSTRACT_DIR=$(3)) && \
	python3 $(FLOW_SCRIPTS)/liberty_checks.py --liberty $(3)/csum_engine_$(2).lib \
	  --values $(3)/csum_engine_$(2)_checks.tsv
endef

.PHONY: engine-views-grt
engine-views-grt: engine-grt
	$(call stage,csum_engine,views_grt,$(ENGINE_ABSTRACT_INPUTS),grt,$(ENGINE_EARLY_DIR)/csum_engine.lef,\
	  rm -rf $(ENGINE_EARLY_DIR) && \
	  for corner in slow typical fast; do \
	    $(call engine_view,grt,$${corner},$(ENGINE_EARLY_DIR),abstract_grt) || exit 1; \
	  done)

# The final views, whose LEF must be the one that the top was built on
engine-abstract: engine-finish engine-views-grt
	$(call stage,csum_engine,abstract,$(ENGINE_ABSTRACT_INPUTS),finish,$(ENGINE_FINAL_DIR)/csum_engine.lef,\
	  rm -rf $(ENGINE_FINAL_DIR) && \
	  for corner in slow typical fast; do \
	    $(call engine_view,final,$${corner},$(ENGINE_FINAL_DIR),abstract) || exit 1; \
	  done && \
	  if ! cmp $(ENGINE_FINAL_DIR)/csum_engine.lef $(ENGINE_EARLY_DIR)/csum_engine.lef; then \
	    echo "engine-abstract: the routed engine's LEF differs from the one that the top was built on"; exit 1; \
	  fi)

TOP_NETLIST_INPUTS = $(TOP_RTL) \
	$(PROJECT_ROOT)/flow/marina_csum/config.mk \
	$(FLOW_SCRIPTS)/synth.tcl \
	$(ENGINE_EARLY_DIR)/csum_engine.lef

# The top's stages up to detailed routing read the engine's early views
orfs_top = $(call orfs,marina_csum,$(1),ENGINE_ABSTRACT=$(ENGINE_EARLY_DIR) $(2))
orfs_top_late = $(call orfs_late,marina_csum,$(1),ENGINE_ABSTRACT=$(ENGINE_EARLY_DIR) $(2))
orfs_top_routing = $(call orfs_routing,marina_csum,$(1),ENGINE_ABSTRACT=$(ENGINE_EARLY_DIR) $(2))
TOP_SYNTH_INPUTS = $(PROJECT_ROOT)/flow/constraints/marina_csum_func.sdc
TOP_FLOORPLAN_INPUTS = $(PROJECT_ROOT)/flow/marina_csum/config.mk \
	$(FLOW_SCRIPTS)/scan_swap.tcl \
	$(FLOW_SCRIPTS)/outline_top.tcl \
	$(FLOW_SCRIPTS)/floorplan_top.tcl \
	$(FLOW_SCRIPTS)/crossbar_regions.tcl \
	$(FLOW_SCRIPTS)/unit_regions.tcl \
	$(FLOW_SCRIPTS)/tie_buffers.tcl \
	$(FLOW_SCRIPTS)/pdn_top.tcl
TOP_PLACE_INPUTS = $(PROJECT_ROOT)/flow/marina_csum/config.mk \
	$(FLOW_SCRIPTS)/crossbar_release.tcl \
	$(FLOW_SCRIPTS)/ingress_handshake.tcl \
	$(PROJECT_ROOT)/flow/constraints/marina_csum_func.sdc \
	$(PROJECT_ROOT)/flow/constraints/marina_csum_shift.sdc

.PHONY: top-synth top-floorplan top-place
top-synth: engine-views-grt
	$(call stage,marina_csum,netlist,$(TOP_NETLIST_INPUTS),,$(call results,marina_csum)/1_2_yosys.v,\
	  $(call orfs_top,do-yosys-canonicalize do-yosys))
	$(call stage,marina_csum,synth,$(TOP_SYNTH_INPUTS),netlist,$(call results,marina_csum)/1_synth.odb,\
	  cp $(TOP_SYNTH_INPUTS) $(call results,marina_csum)/1_2_yosys.sdc && \
	  $(call orfs_top,do-1_synth))

top-floorplan: top-synth
	$(call stage,marina_csum,floorplan,$(TOP_FLOORPLAN_INPUTS),synth,$(call results,marina_csum)/2_floorplan.odb,\
	  $(call orfs_top,do-floorplan))

top-place: top-floorplan
	$(call stage,marina_csum,place,$(TOP_PLACE_INPUTS),floorplan,$(call results,marina_csum)/3_6_place_repair_timing.odb,\
	  $(call orfs_top,do-place do-3_6_place_repair_timing) && \
	  $(call orfs_top,run,RUN_SCRIPT=$(FLOW_SCRIPTS)/check_placed.tcl RUN_LOG_NAME_STEM=3_check_func CHECK_MODE=func) && \
	  $(call orfs_top,run,RUN_SCRIPT=$(FLOW_SCRIPTS)/check_placed.tcl RUN_LOG_NAME_STEM=3_check_shift CHECK_MODE=shift))

# The engine's timing views count from the clock tree on: placement takes
# the abstract's pins and outline only.
ENGINE_VIEWS = $(ENGINE_EARLY_DIR)/csum_engine_slow.lib \
	$(ENGINE_EARLY_DIR)/csum_engine_fast.lib
TOP_STITCH_INPUTS = $(ENGINE_VIEWS) $(FLOW_SCRIPTS)/prepare_cts.tcl $(FLOW_SCRIPTS)/clock_trunk.tcl \
	$(FLOW_SCRIPTS)/scan_stitch.tcl $(FLOW_SCRIPTS)/clock_gate_split.tcl \
	$(FLOW_SCRIPTS)/fanout_tree.tcl \
	$(PROJECT_ROOT)/flow/marina_csum/route.mk \
	$(PROJECT_ROOT)/flow/constraints/marina_csum_flow.sdc
TOP_CTS_INPUTS = $(ENGINE_VIEWS) $(PROJECT_ROOT)/flow/marina_csum/route.mk \
	$(PROJECT_ROOT)/flow/constraints/marina_csum_flow.sdc \
	$(FLOW_SCRIPTS)/cts_pre.tcl $(FLOW_SCRIPTS)/cts_post.tcl
TOP_TIMING_ECO_INPUTS = $(PROJECT_ROOT)/flow/marina_csum/eco.mk \
	$(PROJECT_ROOT)/flow/marina_csum/routing.mk \
	$(FLOW_SCRIPTS)/eco_common.tcl $(FLOW_SCRIPTS)/eco_setup.tcl $(FLOW_SCRIPTS)/eco_hold.tcl \
	$(FLOW_SCRIPTS)/eco_repair.tcl $(FLOW_SCRIPTS)/eco_report.tcl \
	$(PROJECT_ROOT)/flow/constraints/marina_csum_func.sdc \
	$(PROJECT_ROOT)/flow/constraints/marina_csum_shift.sdc
TOP_GRT_INPUTS = $(PROJECT_ROOT)/flow/marina_csum/route.mk $(FLOW_SCRIPTS)/fastroute_top.tcl \
	$(FLOW_SCRIPTS)/fastroute_top_post.tcl \
	$(TOP_TIMING_ECO_INPUTS)
TOP_ROUTE_INPUTS = $(PROJECT_ROOT)/flow/marina_csum/routing.mk $(ROUTE_SCRIPTS_marina_csum)
TOP_FINISH_INPUTS = $(PROJECT_ROOT)/flow/marina_csum/route.mk \
	$(PROJECT_ROOT)/flow/marina_csum/routing.mk \
	$(FLOW_SCRIPTS)/final_pre.tcl

.PHONY: top-stitch top-cts top-grt top-route top-eco top-eco-last top-finish
top-stitch: top-place
	$(call stage,marina_csum,stitch,$(TOP_STITCH_INPUTS),place,$(call results,marina_csum)/3_place.odb,\
	  $(call orfs_top_late,run,RUN_SCRIPT=$(FLOW_SCRIPTS)/prepare_cts.tcl RUN_LOG_NAME_STEM=3_7_prepare_cts))

top-cts: top-stitch
	$(call stage,marina_csum,cts,$(TOP_CTS_INPUTS),stitch,$(call results,marina_csum)/4_cts.odb,\
	  $(call orfs_top_late,do-4_1_cts do-4_cts))

# The timing ECO of the top, on the global routes or on the routed top
# eco_run SCRIPT LOG [VARIABLE=VALUE ...]
eco_run = $(call orfs,marina_csum,run,DESIGN_CONFIG=$(PROJECT_ROOT)/flow/marina_csum/eco.mk \
	RUN_SCRIPT=$(FLOW_SCRIPTS)/$(1).tcl RUN_LOG_NAME_STEM=$(2) $(3))

# The steps of the timing ECO, each given PREFIX and [VARIABLE=VALUE ...]
# SLVT swaps for setup, then the hold misses of both modes at both corners,
# in four runs side by side.
define eco_measure
$(call eco_run,eco_setup,$(1)_setup,ECO_PREFIX=$(1) $(2)) && { \
	  pids=""; \
	  for run in fast/func fast/shift slow/func slow/shift; do \
	    $(call eco_run,eco_hold,$(1)_hold_$${run%/*}_$${run#*/},ECO_PREFIX=$(1) $(2) \
	      ECO_CORNER=$${run%/*} ECO_MODE=$${run#*/}) & pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || exit 1; done; }
endef

# The new database timed in four runs side by side
define eco_reports
rm -f $(call results,marina_csum)/$(1)_report.txt && { \
	  pids=""; \
	  for run in slow/func fast/func fast/shift slow/shift; do \
	    $(call eco_run,eco_report,$(1)_report_$${run%/*}_$${run#*/},ECO_PREFIX=$(1) $(2) \
	      ECO_CORNER=$${run%/*} ECO_MODE=$${run#*/}) & pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || exit 1; done; \
	  cat $(call results,marina_csum)/$(1)_report.txt; }
endef

# Repair timing on the global routes before detailed routing
# The stock repair after global routing legalised the whole top after each
# buffer and ran for hours (trial 15t). The ECO does the same work in minutes
# with a hold margin of 8 ps and a slew margin of 40% for the error of the
# estimate: on run 18t's top the pins that the routed top put over the limit
# read 1.35 to 1.55 times slower than on its global routes (crossbar drivers
# into the engines at 0.25 to 0.27 ns, the AXI4-Lite read data port buffers
# at 0.20 to 0.26 ns), past the 20% then used.
TOP_GRT_ECO = ENGINE_ABSTRACT=$(ENGINE_EARLY_DIR) ECO_PARASITICS=global_routing \
	ECO_DATABASE=5_1_grt_global.odb ECO_SWAPS= ECO_OUTPUT=5_1_grt.odb ECO_HOLD_MARGIN=8 \
	ECO_SLEW_MARGIN=40
top-grt: top-cts
	$(call stage,marina_csum,grt,$(TOP_GRT_INPUTS),cts,$(call results,marina_csum)/5_1_grt.odb,\
	  $(call orfs_top_late,do-5_1_grt) && \
	  cp $(call results,marina_csum)/5_1_grt.odb $(call results,marina_csum)/5_1_grt_global.odb && \
	  $(call eco_measure,5_1_eco,$(TOP_GRT_ECO)) && \
	  $(call eco_run,eco_repair,5_1_eco_repair,ECO_PREFIX=5_1_eco $(TOP_GRT_ECO)) && \
	  $(call eco_reports,5_1_eco,$(TOP_GRT_ECO) ECO_DATABASE=5_1_grt.odb ECO_SWAPS=))

# Route the top after the engine, since the two routers together would need
# about 48 GB
top-route: top-grt | engine-route
	$(call stage,marina_csum,route,$(TOP_ROUTE_INPUTS),grt,$(call results,marina_csum)/5_route.odb,\
	  $(call detail_route,marina_csum,$(TOP_ROUTE_END_ITERATION),ENGINE_ABSTRACT=$(ENGINE_EARLY_DIR)) && \
	  $(call orfs_top_routing,do-5_3_fillcell do-5_route do-5_route.sdc) && \
	  cp $(call results,marina_csum)/5_route.odb $(call results,marina_csum)/5_route_routed.odb,\
	  end iteration $(TOP_ROUTE_END_ITERATION))

# The top's ECO reads the engine's final views
# The routed top is timed as it is, then given the timing ECO on its
# extracted routes. Where no endpoint misses hold, no pin misses its slew
# limit and the router left no marker, the setup swaps are made without new
# cells and the routing stays. Otherwise the ECO's detailed routing also
# routes the nets of the router's last markers again.
TOP_ECO_INPUTS = $(FLOW_SCRIPTS)/eco_apply.tcl $(FLOW_SCRIPTS)/eco_extract.tcl \
	$(FLOW_SCRIPTS)/eco_route.tcl $(FLOW_SCRIPTS)/eco_trunk.tcl $(FLOW_SCRIPTS)/pin_window.tcl \
	$(TOP_TIMING_ECO_INPUTS)
TOP_RESULTS = $(call results,marina_csum)
TOP_ROUTE_MARKERS = $(FLOW_BUILD)/marina_csum/reports/asap7/marina_csum/base/5_route_drc.rpt
TOP_ROUTED_ECO = ECO_PARASITICS=5_4_eco_routed.spef ECO_DATABASE=5_route_routed.odb \
	ECO_SWAPS= ECO_OUTPUT=5_route.odb ECO_HOLD_MARGIN=2 ECO_SLEW_MARGIN=20 \
	ECO_ROUTE_MARKERS=$(TOP_ROUTE_MARKERS)

top-eco: top-route engine-abstract
	$(call stage,marina_csum,eco,$(TOP_ECO_INPUTS),route,$(TOP_RESULTS)/5_route.odb,\
	  $(call eco_run,eco_extract,5_4_eco_extract,ECO_DATABASE=5_route_routed.odb ECO_SPEF=5_4_eco_routed.spef) && \
	  $(call eco_reports,5_4_eco_routed,$(TOP_ROUTED_ECO)) && \
	  $(call eco_measure,5_4_eco,$(TOP_ROUTED_ECO)) && \
	  if [ -n "$$(cat $(TOP_RESULTS)/5_4_eco_hold_*_*.txt)" ] || \
	     grep -Eq "[1-9][0-9]* pins over their slew limit" $(TOP_RESULTS)/5_4_eco_routed_report.txt || \
	     grep -q "violation type" $(TOP_ROUTE_MARKERS); then \
	    $(call eco_run,eco_repair,5_4_eco_repair,ECO_PREFIX=5_4_eco $(TOP_ROUTED_ECO)) && \
	    $(call eco_run,eco_extract,5_4_eco_extract_final,ECO_DATABASE=5_route.odb ECO_SPEF=5_4_eco_final.spef); \
	  else \
	    cp $(TOP_RESULTS)/5_4_eco_setup_swaps.txt $(TOP_RESULTS)/5_4_eco_swaps.txt && \
	    $(call orfs_routing,marina_csum,run,RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_apply.tcl RUN_LOG_NAME_STEM=5_4_eco_apply) && \
	    cp $(TOP_RESULTS)/5_4_eco_routed.spef $(TOP_RESULTS)/5_4_eco_final.spef; \
	  fi && \
	  $(call eco_reports,5_4_eco,$(TOP_ROUTED_ECO) ECO_DATABASE=5_route.odb ECO_PARASITICS=5_4_eco_final.spef) && \
	  rm -f $(TOP_RESULTS)/5_4_eco_routed.spef $(TOP_RESULTS)/5_4_eco_final.spef)

# The routed ECO's leftovers: a buffer halfway along each wire still over
# its slew limit, and the cell under each short of its router one row up
# (eco_last.tcl). The ECO's database is kept as 5_4_eco.odb, copied again
# whenever the ECO stage has run again, so that this stage always starts
# from it.
TOP_LAST_INPUTS = $(FLOW_SCRIPTS)/eco_last.tcl $(FLOW_SCRIPTS)/eco_route.tcl \
	$(FLOW_SCRIPTS)/eco_trunk.tcl $(FLOW_SCRIPTS)/pin_window.tcl $(FLOW_SCRIPTS)/eco_extract.tcl
TOP_ECO_MARKERS = $(FLOW_BUILD)/marina_csum/reports/asap7/marina_csum/base/5_4_eco_drc.rpt
top-eco-last: top-eco engine-abstract
	$(call stage,marina_csum,last,$(TOP_LAST_INPUTS),eco,$(TOP_RESULTS)/5_route.odb,\
	  eco_hash=$$(cat $(call stamp,marina_csum,eco)) && \
	  if [ "$$(cat $(TOP_RESULTS)/5_4_eco.stamp 2>/dev/null)" != "$$eco_hash" ]; then \
	    cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_4_eco.odb && echo $$eco_hash > $(TOP_RESULTS)/5_4_eco.stamp; \
	  fi && \
	  $(call eco_run,eco_extract,5_5_eco_extract_in,ECO_DATABASE=5_4_eco.odb ECO_SPEF=5_5_eco_in.spef) && \
	  $(call eco_run,eco_last,5_5_eco_last,ECO_PREFIX=5_5_eco ECO_DATABASE=5_4_eco.odb ECO_SWAPS= \
	    ECO_PARASITICS=5_5_eco_in.spef ECO_OUTPUT=5_route.odb ECO_ROUTE_MARKERS=$(TOP_ECO_MARKERS)) && \
	  $(call eco_run,eco_extract,5_5_eco_extract,ECO_DATABASE=5_route.odb ECO_SPEF=5_5_eco.spef) && \
	  $(call eco_reports,5_5_eco,$(TOP_ROUTED_ECO) ECO_DATABASE=5_route.odb ECO_PARASITICS=5_5_eco.spef) && \
	  rm -f $(TOP_RESULTS)/5_5_eco_in.spef $(TOP_RESULTS)/5_5_eco.spef)

# The merged GDS needs the routed engine
top-finish: top-eco-last engine-abstract
	$(call stage,marina_csum,finish,$(TOP_FINISH_INPUTS),last,$(call results,marina_csum)/6_final.gds,\
	  $(call orfs_routing,marina_csum,do-finish do-gds))

# Hold the placed engine, and the top where it is placed, to the floorplan
# and scan targets
.PHONY: check-floorplan
check-floorplan:
	$(call orfs,csum_engine,run,RUN_SCRIPT=$(FLOW_SCRIPTS)/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan)
	@if [ -f $(call results,marina_csum)/3_6_place_repair_timing.odb ]; then \
	  $(call orfs_top,run,RUN_SCRIPT=$(FLOW_SCRIPTS)/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan); \
	else \
	  echo "check-floorplan: marina_csum is not placed, only csum_engine was checked"; \
	fi

# ============================================================================

# ============================================================================
# Model, bench and sign-off
# ============================================================================

SIGNOFF_OUT ?= $(PROJECT_ROOT)/build/signoff-runs
LEVELS = csum_engine marina_csum

# Check the reference model and the vectors that it generates
.PHONY: model-test
model-test:
	python3 -m unittest -v model/test_marina_model.py
	python3 model/gen_cases.py
	git diff --exit-code --stat -- tests/cases

# Run lock, design, bench, coverage and mutants at one level
# The levels run one after the other and never beside the flow, since the
# mutant proofs take tens of GB.
.PHONY: function function-csum_engine function-marina_csum
function:
	$(MAKE) --no-print-directory function-csum_engine
	$(MAKE) --no-print-directory function-marina_csum

function-csum_engine function-marina_csum:
	signoff run signoff/$(@:function-%=%).toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(SIGNOFF_OUT)/$(@:function-%=%).function

# Hold each level's constraints to its limits before routing
.PHONY: early
early: engine-stitch top-synth
	signoff run signoff/csum_engine.toml --early $(call results,csum_engine)/3_place.odb --out $(SIGNOFF_OUT)/csum_engine.early
	signoff run signoff/marina_csum.toml --early $(call results,marina_csum)/1_2_yosys.v --out $(SIGNOFF_OUT)/marina_csum.early

# What CI runs: the model tests, the function checks of both levels one after
# the other, the own checks' bad inputs that need no layout, the engine
# through placement with its floorplan and scan checks, and the early
# sign-off of both levels. Routing and the layout checks run in make signoff.
# Make stops at the first failure, so the closing line is printed only when
# every step has passed.
.PHONY: ci
ci:
	$(MAKE) --no-print-directory model-test
	$(MAKE) --no-print-directory function
	$(MAKE) --no-print-directory check-final-cells-bad check-ir-flat-bad check-xprop-bad check-eco-trunk-bad \
	  check-eco-trunk-route
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory ci-early
	@echo "ci: 14 passed, 0 failed"

# Time and peak memory of each flow step of both levels, for runs/
STAGE_TIMES ?= $(PROJECT_ROOT)/runs/stage_times.rst
.PHONY: stage-times
stage-times:
	{ echo ".. Generated by flow/scripts/stage_times.py (make stage-times) from the flow's logs."; echo; \
	  echo "Flow step times"; echo "==============="; echo; \
	  for level in $(LEVELS); do \
	    python3 $(FLOW_SCRIPTS)/stage_times.py $(FLOW_BUILD)/$$level/logs/asap7/$$level/base --title $$level || exit 1; \
	    echo; \
	  done; } > $(STAGE_TIMES).new && mv $(STAGE_TIMES).new $(STAGE_TIMES)

# Layout and congestion pictures for runs/
PYTHON_EXE ?= python3
include $(PROJECT_ROOT)/flow/pictures.mk

# ============================================================================
# Own checks beyond sign-off
# ============================================================================

DFT_WORK ?= $(PROJECT_ROOT)/build/dft
IR_ENGINE_RUN ?= $(SIGNOFF_OUT)/csum_engine.full
IR_TOP_RUN ?= $(SIGNOFF_OUT)/marina_csum.full
include $(PROJECT_ROOT)/flow/checks/checks.mk
include $(PROJECT_ROOT)/flow/checks/dft.mk
include $(PROJECT_ROOT)/flow/checks/ir.mk
include $(PROJECT_ROOT)/flow/handoff.mk
include $(PROJECT_ROOT)/flow/ci.mk

# ============================================================================
# Sign-off of both levels from a clean checkout
# ============================================================================

# Each level's whole run, every own check and its bad input, then the
# hand-off views. Make goes on past a failing check (-k), so that every result
# is printed, and fails at the end if any did.
OWN_CHECKS = check-flat-timing check-clock-tree check-clock-slew check-final-cells \
	check-scan-shift check-xprop check-ir-flat handoff-check
OWN_CHECKS_BAD = check-bad-inputs check-scan-shift-bad check-xprop-bad check-ir-flat-bad \
	handoff-check-bad

# The engine's sign-off runs beside the top's routing and finish. It gets
# four jobs, since the top's router takes most cores and about 22 GB.
SIGNOFF_JOBS_csum_engine = 4
SIGNOFF_JOBS_marina_csum = $(NUM_CORES)
.PHONY: signoff signoff-levels signoff-csum_engine signoff-marina_csum own-checks
signoff:
	status=0; \
	$(MAKE) --no-print-directory -k -j2 signoff-levels || status=1; \
	$(MAKE) --no-print-directory -k own-checks handoff || status=1; \
	exit $$status

signoff-levels: signoff-csum_engine signoff-marina_csum

signoff-csum_engine: engine-abstract
signoff-marina_csum: top-finish
signoff-csum_engine signoff-marina_csum:
	signoff run signoff/$(@:signoff-%=%).toml -j $(SIGNOFF_JOBS_$(@:signoff-%=%)) --out $(SIGNOFF_OUT)/$(@:signoff-%=%).full

own-checks:
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) $(OWN_CHECKS_BAD)
