# Flow in continuous integration

# The engine is placed where make signoff places it, under the same stamps.
# The routed engine's abstract is hours away, so the top is synthesized
# against views of the placed engine, in a folder of its own that the main
# flow never reads.
CI_BUILD ?= $(FLOW_BUILD)/ci
CI_ENGINE_VIEWS = $(CI_BUILD)/csum_engine_views
CI_TOP_WORK = $(CI_BUILD)/marina_csum
CI_TOP_NETLIST = $(CI_TOP_WORK)/results/asap7/marina_csum/base/1_2_yosys.v
CI_CORNERS = slow typical fast

# Place the engine and hold it to the floorplan and scan targets
.PHONY: ci-flow
ci-flow: engine-place
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-placed-bad check-floorplan-bad

# Bad inputs of the placed and floorplan checks
# The placed check writes its timing report elsewhere, so that the flow's
# own report is kept.
.PHONY: check-placed-bad check-floorplan-bad
check-placed-bad: engine-place
	$(call refuse,$@,check FAILED: 1 constraint queries match nothing,\
	  $(call orfs,csum_engine,run,RUN_SCRIPT=$(FLOW_SCRIPTS)/check_placed.tcl RUN_LOG_NAME_STEM=3_check_bad \
	    CHECK_MODE=func CHECK_SDC=$(CASES)/constraints_bad_engine.sdc REPORTS_DIR=$(CI_BUILD)/reports))
	@grep -q 'check FAILED: 1 unconstrained endpoints' $(CHECK_BUILD)/logs/$@.log \
	  || { echo "$@: the output without a delay was not found"; exit 1; }

check-floorplan-bad: engine-place
	$(call refuse,$@,FAIL  utilization setting,\
	  $(call orfs,csum_engine,run,RUN_SCRIPT=$(FLOW_SCRIPTS)/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad \
	    DESIGN_CONFIG=$(CASES)/floorplan_bad_engine.mk))
	@for failure in 'FAIL  top routing layer' 'FAIL  macro keep-out setting'; do \
	  grep -q "$$failure" $(CHECK_BUILD)/logs/$@.log \
	    || { echo "$@: '$$failure' was not found"; exit 1; }; \
	done

# Write the placed engine's views, one session a corner
# The sessions are single-threaded, so the corners run side by side.
.PHONY: ci-engine-views $(CI_CORNERS:%=ci-engine-view-%)
ci-engine-views: engine-place
	rm -rf $(CI_ENGINE_VIEWS)
	$(MAKE) --no-print-directory --output-sync=target -j $(words $(CI_CORNERS)) \
	  $(CI_CORNERS:%=ci-engine-view-%)

$(CI_CORNERS:%=ci-engine-view-%): ci-engine-view-%:
	$(call orfs,csum_engine,run,RUN_SCRIPT=$(FLOW_SCRIPTS)/abstract_placed.tcl RUN_LOG_NAME_STEM=abstract_placed_$* \
	  ABSTRACT_CORNER=$* ABSTRACT_DIR=$(CI_ENGINE_VIEWS) NUM_CORES=1)

# Synthesize the top against them
.PHONY: ci-top-synth
ci-top-synth: ci-engine-views
	rm -rf $(CI_TOP_WORK)
	$(call orfs,marina_csum,do-yosys-canonicalize do-yosys,WORK_HOME=$(CI_TOP_WORK) ENGINE_ABSTRACT=$(CI_ENGINE_VIEWS))

# Hold each level's constraints to its limits: the engine where it is
# placed and its chains stitched, the top on its netlist with the placed
# engine's views. The scan-port exceptions match no path before the chains
# are stitched, so the engine is judged on the stitched database.
.PHONY: ci-early
ci-early: engine-stitch ci-top-synth
	signoff run signoff/csum_engine.toml --early $(call results,csum_engine)/3_place.odb \
	  -j $(NUM_CORES) --out $(SIGNOFF_OUT)/csum_engine.early
	signoff run signoff/marina_csum.toml --early $(CI_TOP_NETLIST) -D engine_views=$(CI_ENGINE_VIEWS) \
	  -j $(NUM_CORES) --out $(SIGNOFF_OUT)/marina_csum.early_ci
