export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = p2pr
export DESIGN_NICKNAME = p2pr
export PLATFORM = asap7

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/p2pr_pkg.sv \
	$(filter-out %/p2pr_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export VERILOG_TOP_PARAMS = $(if $(STAGE_DEPTH),STAGE_DEPTH $(STAGE_DEPTH))
export SDC_FILE = $(PROJECT_DIR)/constraints/p2pr.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# slow corner, flops and clock buffers in LVT
export CORNER = WC
export ASAP7_USE_VT = LVT RVT

export ADDITIONAL_LEFS = $(PLATFORM_HOME)/asap7/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_HOME)/asap7/lib/NLDM/fakeram7_64x256.lib

# adders go through ABC rather than the stock full and half adder cells
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# one light ABC pass in place of the platform's speed script
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl
export P2PR_ABC_SCRIPT = $(PROJECT_DIR)/flow/abc_light.script
