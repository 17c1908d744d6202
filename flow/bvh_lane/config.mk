export DESIGN_NAME = bvh_lane
export DESIGN_NICKNAME = bvh_lane
export PLATFORM = asap7

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(PROJECT)/rtl/common/bvh_pkg.sv \
                        $(filter-out %/bvh_pkg.sv,$(sort $(wildcard $(PROJECT)/rtl/common/*.sv))) \
                        $(sort $(wildcard $(PROJECT)/rtl/lane/*.sv))
export SDC_FILE = $(PROJECT)/constraints/bvh_lane.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# slow corner for mapping, three thresholds with LVT first for flops and clock buffers
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
