# Tuolumne-NPRACH flow settings

# Design
PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
export DESIGN_NAME = nprach
export DESIGN_NICKNAME = nprach
export PLATFORM = asap7
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export VERILOG_INCLUDE_DIRS = $(PROJECT_DIR)/rtl
export SDC_FILE = $(PROJECT_DIR)/constraints/nprach_func.sdc

# Hop-buffer SRAMs
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Corners: synthesis maps at the slow corner, repair sees slow and fast
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Threshold voltages: LVT maps the design, SLVT is loaded for later repair only
export ASAP7_USE_VT = LVT SLVT

# Settings by stage, each its own file so that a change reruns only its stage
include $(PROJECT_DIR)/flow/synth.mk
include $(PROJECT_DIR)/flow/floorplan.mk
include $(PROJECT_DIR)/flow/place.mk
include $(PROJECT_DIR)/flow/cts.mk
include $(PROJECT_DIR)/flow/route.mk
include $(PROJECT_DIR)/flow/final.mk
