# Andijan-LSU synthesis settings for OpenROAD-flow-scripts

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Design
export DESIGN_NAME = andijan_lsu
export DESIGN_NICKNAME = andijan_lsu
export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT_ROOT)/build/kit/asap7
export WORK_HOME = $(PROJECT_ROOT)/build/orfs

# Sources, package first
export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/lsu_pkg.sv $(filter-out %/lsu_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/flow/sdc/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# Memories from the kit copy, which holds no view of the withdrawn 256x128 macro
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# Library corner and threshold voltages. LVT comes first, so flops and clock buffers are LVT.
export CORNER = WC
export ASAP7_USE_VT ?= LVT RVT SLVT

# Mapping. The stock adder map (FAx1, HAxp5) is slow at this size, and the coarse ABC pass is left out.
export ADDER_MAP_FILE =
export SYNTH_ARGS ?= -noabc
export ABC_AREA ?= 0
export SYNTH_HIERARCHICAL ?= 0
