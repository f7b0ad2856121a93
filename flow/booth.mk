# Booth multiplier synthesis alone

# Keep the including makefile's default goal
BOOTH_DEFAULT_GOAL := $(.DEFAULT_GOAL)
BOOTH_FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ifndef DESIGN_ROOT
include $(BOOTH_FLOW_DIR)/config.mk
endif

BOOTH_OUT ?= build/booth
BOOTH_VARIANTS ?= kept hieropt flat
BOOTH_TOP = mulgara_booth_multiplier
BOOTH_SOURCES = $(filter %/mulgara_carry_save_adder.sv %/mulgara_booth_multiplier.sv,$(VERILOG_FILES))

# Read a synthesis setting from the platform's configuration
booth_platform_setting = $(shell sed -nE 's/^export $(1) *[?]?= *//p' $(PLATFORM_DIR)/config.mk | head -1)

# Libraries and timing conditions
# The flow maps with the platform's typical library, which is its default LIB_FILES, so the same library is used
# here. The slow library is used for the timing alone.
BOOTH_MAP_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
BOOTH_TIMING_LIB = $(firstword $(SLOW_LIB_FILES))
BOOTH_PERIOD_NS = $(shell awk 'BEGIN { print $(ABC_CLOCK_PERIOD_IN_PS) / 1000 }')
BOOTH_INPUT_TRANSITION_NS = 0.2
BOOTH_OUTPUT_LOAD_PF = 0.010

.PHONY: booth-synthesis
booth-synthesis: export BOOTH_OUT := $(BOOTH_OUT)
booth-synthesis: export BOOTH_VARIANTS := $(BOOTH_VARIANTS)
booth-synthesis: export BOOTH_TOP := $(BOOTH_TOP)
booth-synthesis: export BOOTH_SOURCES := $(BOOTH_SOURCES)
booth-synthesis: export BOOTH_INCLUDE_DIRS := $(VERILOG_INCLUDE_DIRS)
booth-synthesis: export BOOTH_DEFINES := $(VERILOG_DEFINES)
booth-synthesis: export BOOTH_MAP_LIB := $(BOOTH_MAP_LIB)
booth-synthesis: export BOOTH_TIMING_LIB := $(BOOTH_TIMING_LIB)
booth-synthesis: export BOOTH_PERIOD_NS := $(BOOTH_PERIOD_NS)
booth-synthesis: export BOOTH_INPUT_TRANSITION_NS := $(BOOTH_INPUT_TRANSITION_NS)
booth-synthesis: export BOOTH_OUTPUT_LOAD_PF := $(BOOTH_OUTPUT_LOAD_PF)
booth-synthesis: export ABC_DRIVER_CELL := $(call booth_platform_setting,ABC_DRIVER_CELL)
booth-synthesis: export ABC_LOAD_IN_FF := $(call booth_platform_setting,ABC_LOAD_IN_FF)
booth-synthesis: export MIN_BUF_CELL_AND_PORTS := $(call booth_platform_setting,MIN_BUF_CELL_AND_PORTS)
booth-synthesis:
	bash scripts/booth_synthesis/run.sh

.DEFAULT_GOAL := $(BOOTH_DEFAULT_GOAL)
