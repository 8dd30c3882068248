# RAYL block settings for OpenROAD-flow-scripts: design and views here, the
# settings of each stage in its own file

RAYL_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
RAYL_FLOW := $(RAYL_ROOT)/flow

export DESIGN_NAME = rayl
export DESIGN_NICKNAME = rayl
export PLATFORM = asap7

# Macros
MACRO_NAMES = fakeram_256x128 fakeram7_256x32 fakeregfile_64x64 fakeregfile_32x46
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# The SRAM views are typical only, so both corners read the same file.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The flow's own constraints, under a name that later stages still see
export FLOW_SDC ?= $(RAYL_ROOT)/constraints/rayl_flow.sdc
export SDC_FILE = $(FLOW_SDC)

include $(RAYL_FLOW)/synth.mk
include $(RAYL_FLOW)/floorplan.mk
include $(RAYL_FLOW)/place.mk
include $(RAYL_FLOW)/cts.mk
include $(RAYL_FLOW)/route.mk
include $(RAYL_FLOW)/final.mk
