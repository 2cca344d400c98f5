include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/slice/config.mk

# FINAL REVISION
# Every setting is the base slice's. Only the sources change, to the patched copy, and the
# results go to a variant of their own.
export FLOW_VARIANT  = final
export VERILOG_FILES = $(PROJECT_DIR)/build/eco/final/src/rtl/mulberry_pkg.sv \
                       $(sort $(wildcard $(PROJECT_DIR)/build/eco/final/src/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/build/eco/final/src/rtl/slice/*.sv))
