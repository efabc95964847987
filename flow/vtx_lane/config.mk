export DESIGN_NAME = vtx_lane
export PLATFORM = ihp-sg13g2

LANE_FLOW := $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))
LANE_ROOT := $(abspath $(LANE_FLOW)/../..)
LANE_RTL ?= $(sort $(wildcard $(LANE_ROOT)/rtl/common/*.sv)) $(sort $(wildcard $(LANE_ROOT)/rtl/lane/*.sv))
LANE_SDC ?= $(LANE_ROOT)/constraints/vtx_lane_flow.sdc

export VERILOG_FILES = $(LANE_RTL)
export SDC_FILE = $(LANE_SDC)

# fixed threads and seed, so that a run repeats exactly
export NUM_CORES = 4
export OR_SEED = 1

# corners
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds

# extraction with the kit's own OpenRCX rules, which the platform copy holds
# beside the flow's older ones
export RCX_RULES = $(PLATFORM_DIR)/IHP_rcx_patterns.rules

# wire RC of the estimates: the clock on its own layers, and each corner
# with the capacitance factor of sign-off's extraction
export LAYER_PARASITICS_FILE = $(LANE_ROOT)/flow/common/set_rc.tcl

# synthesis
# the default ABC script gives slow logic on this kit, and both scripts leave
# about one buffer per gate, which the floorplan removes again
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

include $(LANE_FLOW)/floorplan.mk
include $(LANE_FLOW)/place.mk
include $(LANE_FLOW)/cts.mk
include $(LANE_FLOW)/route.mk
