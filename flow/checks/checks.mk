# Flat timing, clock tree and final layout checks

FLOW_BUILD ?= $(PROJECT_ROOT)/build/flow
CHECK_BUILD ?= $(PROJECT_ROOT)/build/checks
CHECK_THREADS ?= 3
CHECKS = $(PROJECT_ROOT)/flow/checks
CASES = $(PROJECT_ROOT)/tests/cases
ASAP7 = $(FLOW_HOME)/platforms/asap7
STA = sta -no_splash -threads $(CHECK_THREADS) -exit
OPENROAD = openroad -no_splash -threads $(CHECK_THREADS) -exit

# Liberty of every Vt and every macro, by corner
# The macros have a typical view only, which the SDC derates.
asap7_liberty = $(foreach vt,LVT RVT SLVT, \
	$(ASAP7)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(ASAP7)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(ASAP7)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
MACRO_LIBERTY = $(ASAP7)/lib/NLDM/fakeram7_64x256.lib \
	$(ASAP7)/lib/NLDM/fakeram_256x64.lib \
	$(ASAP7)/lib/NLDM/fakeregfile_128x64.lib
LIBERTY_slow = $(call asap7_liberty,SS) $(MACRO_LIBERTY)
LIBERTY_fast = $(call asap7_liberty,FF) $(MACRO_LIBERTY)

# Layouts of both levels
# Before routing, name earlier stages, for example ENGINE_STAGE=4_cts
# TOP_STAGE=3_6_place_repair_timing FLAT_CLOCKS=ideal.
ENGINE_STAGE ?= 6_final
TOP_STAGE ?= 6_final
ENGINE_DB ?= $(FLOW_BUILD)/csum_engine/results/asap7/csum_engine/base/$(ENGINE_STAGE).odb
TOP_DB ?= $(FLOW_BUILD)/marina_csum/results/asap7/marina_csum/base/$(TOP_STAGE).odb

# Netlists and parasitics, both written here from each layout
# The netlist is not the flow's 6_final.v: nets that share an instance's name
# are renamed for sta's SPEF reader. Parasitics may also be given by corner
# (signoff's, for example) with the netlist that matches them.
ENGINE_NETLIST ?= $(CHECK_BUILD)/csum_engine/$(ENGINE_STAGE).v
TOP_NETLIST ?= $(CHECK_BUILD)/marina_csum/$(TOP_STAGE).v
ENGINE_SPEF ?= $(CHECK_BUILD)/csum_engine/$(ENGINE_STAGE).spef
TOP_SPEF ?= $(CHECK_BUILD)/marina_csum/$(TOP_STAGE).spef
ENGINE_SPEF_slow ?= $(ENGINE_SPEF)
ENGINE_SPEF_fast ?= $(ENGINE_SPEF)
TOP_SPEF_slow ?= $(TOP_SPEF)
TOP_SPEF_fast ?= $(TOP_SPEF)

# parasitics DATABASE NETLIST SPEF [CLOCK-WIRE-LAYER]
parasitics = PARASITICS_DB=$(1) PARASITICS_NETLIST=$(2) PARASITICS_SPEF=$(3) \
	PARASITICS_LIBERTY="$(LIBERTY_slow)" RCX_RULES=$(ASAP7)/rcx_patterns.rules \
	SET_RC_TCL=$(ASAP7)/setRC.tcl CLOCK_WIRE_LAYER=$(4) $(OPENROAD) $(CHECKS)/parasitics.tcl

# The engine's tree is estimated on M5, as its flow does
$(CHECK_BUILD)/csum_engine/$(ENGINE_STAGE).spef $(CHECK_BUILD)/csum_engine/$(ENGINE_STAGE).v &: $(ENGINE_DB)
	@$(call parasitics,$<,$(CHECK_BUILD)/csum_engine/$(ENGINE_STAGE).v,$(CHECK_BUILD)/csum_engine/$(ENGINE_STAGE).spef,M5)

$(CHECK_BUILD)/marina_csum/$(TOP_STAGE).spef $(CHECK_BUILD)/marina_csum/$(TOP_STAGE).v &: $(TOP_DB)
	@$(call parasitics,$<,$(CHECK_BUILD)/marina_csum/$(TOP_STAGE).v,$(CHECK_BUILD)/marina_csum/$(TOP_STAGE).spef)

# Flat sessions, one for each mode and corner
FLAT_MODES = func shift
FLAT_CORNERS = slow fast
FLAT_CLOCKS ?= propagated
FLAT_SDC_func = $(PROJECT_ROOT)/flow/constraints/marina_csum_func.sdc
FLAT_SDC_shift = $(PROJECT_ROOT)/flow/constraints/marina_csum_shift.sdc
FLAT_INPUTS = $(TOP_NETLIST) $(ENGINE_NETLIST) $(sort $(foreach corner,$(FLAT_CORNERS),$(TOP_SPEF_$(corner)) $(ENGINE_SPEF_$(corner))))

# flat SCRIPT MODE CORNER [EXTRA-SDC]
flat = FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_LIBERTY="$(LIBERTY_$(3))" \
	FLAT_TOP_NETLIST=$(TOP_NETLIST) FLAT_ENGINE_NETLIST=$(ENGINE_NETLIST) \
	FLAT_TOP_SPEF=$(TOP_SPEF_$(3)) FLAT_ENGINE_SPEF=$(ENGINE_SPEF_$(3)) \
	FLAT_SDC="$(FLAT_SDC_$(2)) $(4)" FLAT_CLOCKS=$(FLAT_CLOCKS) \
	FLAT_REPORTS=$(CHECK_BUILD)/flat $(STA) $(CHECKS)/$(1)

# Run a script in every mode and corner, and fail after the last if any failed
# every_session SCRIPT TARGET
every_session = failed=""; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	  echo "$(2): $(mode) $(corner)"; \
	  $(call flat,$(1),$(mode),$(corner)) || failed="$$failed $(mode)/$(corner)";)) \
	if [ -n "$$failed" ]; then echo "$(2): failed in$$failed"; exit 1; fi; \
	echo "$(2): passed in every mode and corner"

.PHONY: check-flat-timing check-clock-tree check-clock-slew check-final-cells
check-flat-timing: $(FLAT_INPUTS)
	@$(call every_session,flat_timing.tcl,$@)

check-clock-tree: $(FLAT_INPUTS)
	@echo "$@: func slow"
	@$(call flat,clock_tree.tcl,func,slow)

check-clock-slew: $(FLAT_INPUTS)
	@$(call every_session,clock_slew.tcl,$@)

check-final-cells:
	@FINAL_DBS="$(ENGINE_DB) $(TOP_DB)" $(OPENROAD) $(CHECKS)/final_cells.tcl

# Bad inputs: each check must refuse its case with the named failure
# refuse TARGET FAILURE COMMAND
define refuse
	@mkdir -p $(CHECK_BUILD)/logs
	@echo "$(1): expecting '$(2)'"
	@if { $(3); } 2>&1 | tee $(CHECK_BUILD)/logs/$(1).log; then \
	  echo "$(1): the check passed its bad input"; exit 1; \
	elif ! grep -q '$(2)' $(CHECK_BUILD)/logs/$(1).log; then \
	  echo "$(1): the check failed, but not with '$(2)'"; exit 1; \
	fi
	@echo "$(1): refused as expected"
endef

.PHONY: check-bad-inputs check-flat-timing-bad check-clock-tree-bad check-clock-slew-bad check-final-cells-bad \
	check-eco-trunk-bad
check-bad-inputs: check-final-cells-bad check-flat-timing-bad check-clock-tree-bad check-clock-slew-bad \
	check-eco-trunk-bad

check-flat-timing-bad: $(FLAT_INPUTS)
	$(call refuse,$@,^FAIL  setup func slow,$(call flat,flat_timing.tcl,func,slow,$(CASES)/flat_timing_bad.sdc))

check-clock-tree-bad: $(FLAT_INPUTS)
	$(call refuse,$@,^FAIL  clk insertion,$(call flat,clock_tree.tcl,func,slow,$(CASES)/clock_tree_bad.sdc))

check-clock-slew-bad: $(FLAT_INPUTS)
	$(call refuse,$@,^FAIL  clock slew clk func slow,$(call flat,clock_slew.tcl,func,slow,$(CASES)/clock_slew_bad.sdc))

check-final-cells-bad:
	@PLATFORM_DIR=$(ASAP7) FINAL_CELLS_BAD_DB=$(CHECK_BUILD)/final_cells_bad.odb \
	  $(OPENROAD) $(CASES)/final_cells_bad.tcl
	$(call refuse,$@,^FAIL  final_cells_bad SLVT share,FINAL_DBS=$(CHECK_BUILD)/final_cells_bad.odb $(OPENROAD) $(CHECKS)/final_cells.tcl)

# The routed ECO's trunk check, given a held net whose wire changes
check-eco-trunk-bad:
	$(call refuse,$@,changed 1 held trunk nets: clock_trunk_test,\
	  PLATFORM_DIR=$(ASAP7) PROJECT_ROOT=$(PROJECT_ROOT) $(OPENROAD) $(CASES)/eco_trunk_bad.tcl)

# The routed ECO's trunk hold through a real detailed route of a small block
.PHONY: check-eco-trunk-route
check-eco-trunk-route:
	@mkdir -p $(CHECK_BUILD)
	PLATFORM_DIR=$(ASAP7) PROJECT_ROOT=$(PROJECT_ROOT) CHECK_BUILD=$(CHECK_BUILD) \
	  $(OPENROAD) $(CASES)/eco_trunk_route/run.tcl
