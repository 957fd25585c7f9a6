# Engine partition

export DESIGN_NAME     = csum_engine
export DESIGN_NICKNAME = csum_engine
export PLATFORM        = asap7

# Sources
# Only the wrappers that the engine instantiates, so that a change to a top
# wrapper does not rebuild the engine.
WRAPPERS = csum_clock_gate csum_sram_64x256 csum_sram_256x64
export VERILOG_FILES ?= $(foreach wrapper,$(WRAPPERS),$(PROJECT_ROOT)/rtl/lib/$(wrapper).sv) \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/engine/*.sv))
export SDC_FILE       = $(PROJECT_ROOT)/flow/constraints/csum_engine_func.sdc
export SYNTH_HDL_FRONTEND = slang

# Staging and context macros
MACRO_DIR = $(FLOW_HOME)/platforms/asap7
export ADDITIONAL_LEFS = $(MACRO_DIR)/lef/fakeram7_64x256.lef \
                         $(MACRO_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(MACRO_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(MACRO_DIR)/lib/NLDM/fakeram_256x64.lib

# Synthesis
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export SYNTH_SCRIPT            = $(PROJECT_ROOT)/flow/scripts/synth.tcl
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 941
export SYNTH_CLOCK_GATES       = 1
export SYNTH_CLOCK_GATE_MIN_FLOPS = 8
export DFF_LIB_FILE            = $(firstword $(WC_NLDM_DFF_LIB_FILE))

# Floorplan
export CORE_UTILIZATION_TARGET = 54
export PRE_FLOORPLAN_TCL       = $(PROJECT_ROOT)/flow/scripts/outline_engine.tcl
export FOOTPRINT_TCL           = $(PROJECT_ROOT)/flow/scripts/floorplan_engine.tcl
export MACRO_ROWS_HALO_X       = 2.16
export MACRO_ROWS_HALO_Y       = 2.16
export MACRO_PLACE_HALO        = 2.16 2.16
export PDN_TCL                 = $(PROJECT_ROOT)/flow/scripts/pdn_engine.tcl
export POST_PDN_TCL            = $(PROJECT_ROOT)/flow/scripts/pdn_engine_rows.tcl
export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M6
export MIN_CLK_ROUTING_LAYER   = M4

# Placement
# Cells and buffers fill about 40% of the rows, so a target of 0.60 packed the
# logic into congested clusters and left the rest of the rows empty.
export PLACE_DENSITY           = 0.45
