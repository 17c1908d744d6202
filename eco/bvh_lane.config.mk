# the frozen lane's settings, on the patched copy of the RTL
export VERILOG_FILES = $(ECO_RTL)/common/bvh_pkg.sv \
                       $(filter-out %/bvh_pkg.sv,$(sort $(wildcard $(ECO_RTL)/common/*.sv))) \
                       $(sort $(wildcard $(ECO_RTL)/lane/*.sv))

include $(PROJECT)/flow/bvh_lane/config.mk
