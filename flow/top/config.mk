PROJECT_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SLICE_VIEWS ?= $(PROJECT_DIR)/build/flow/slice/views

# DESIGN
export PLATFORM        = asap7
export DESIGN_NAME     = mulberry_ez
export DESIGN_NICKNAME = top
# The slice enters by its timing view, so its RTL and its SRAM wrappers stay out.
export VERILOG_FILES   = $(PROJECT_DIR)/rtl/mulberry_pkg.sv \
                         $(filter-out %/mulberry_depth_ram.sv %/mulberry_id_ram.sv, \
                           $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv))) \
                         $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))
export SDC_FILE        = $(PROJECT_DIR)/constraints/mulberry_ez.sdc

# MACROS
# The slice is hardened on its own and enters as a black box with its abstract and timing view.
export SYNTH_BLACKBOXES = mulberry_slice
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                          $(SLICE_VIEWS)/mulberry_slice.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                          $(SLICE_VIEWS)/mulberry_slice_slow.lib

# SYNTHESIS
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export SYNTH_HDL_FRONTEND     = slang
export ABC_CLOCK_PERIOD_IN_PS = 1176
# The stock adder map (FAx1, HAxp5) and synth's own ABC pass give slow carry chains here,
# so adders are left to the timing-driven ABC script.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export SYNTH_CANONICALIZE_TCL  = $(PROJECT_DIR)/flow/top/synth_keep.tcl
