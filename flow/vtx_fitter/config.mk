export DESIGN_NAME = vtx_fitter
export PLATFORM = ihp-sg13g2

TOP_FLOW := $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))
TOP_ROOT := $(abspath $(TOP_FLOW)/../..)
TOP_RTL ?= $(sort $(wildcard $(TOP_ROOT)/rtl/common/*.sv)) $(sort $(wildcard $(TOP_ROOT)/rtl/top/*.sv))
TOP_SDC ?= $(TOP_ROOT)/constraints/vtx_fitter_flow.sdc
LANE_VIEWS ?= $(TOP_ROOT)/build/views
LANE_GDS ?= $(TOP_ROOT)/build/vtx_lane/results/ihp-sg13g2/vtx_lane/base/6_final.gds

export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE = $(TOP_SDC)

export NUM_CORES = 4
export OR_SEED = 1

# corners
# the lane RTL is not read: vtx_lane is bound to the views of its own database
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib \
	$(LANE_VIEWS)/vtx_lane_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib \
	$(LANE_VIEWS)/vtx_lane_fast.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib \
	$(LANE_VIEWS)/vtx_lane_slow.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef \
	$(LANE_VIEWS)/vtx_lane.lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds \
	$(LANE_GDS)

# extraction with the kit's own OpenRCX rules, which the platform copy holds
# beside the flow's older ones
export RCX_RULES = $(PLATFORM_DIR)/IHP_rcx_patterns.rules

# wire RC of the estimates: the clock on its own layers, and each corner
# with the capacitance factor of sign-off's extraction
export LAYER_PARASITICS_FILE = $(TOP_ROOT)/flow/common/set_rc.tcl

# synthesis
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW)/synth_tmr.tcl

include $(TOP_FLOW)/floorplan.mk
include $(TOP_FLOW)/place.mk
include $(TOP_FLOW)/cts.mk
include $(TOP_FLOW)/route.mk
