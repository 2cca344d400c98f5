include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/top/config.mk

export FLOW_VARIANT  = tile
export VERILOG_FILES = $(PROJECT_DIR)/build/eco/tile/src/rtl/mulberry_pkg.sv \
                       $(filter-out %/mulberry_depth_ram.sv %/mulberry_id_ram.sv, \
                         $(sort $(wildcard $(PROJECT_DIR)/build/eco/tile/src/rtl/common/*.sv))) \
                       $(sort $(wildcard $(PROJECT_DIR)/build/eco/tile/src/rtl/top/*.sv))
