SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD        := build/flow
NUM_CORES    ?= 8
CPUS         ?= 0-7

# Runs are pinned to CPUS and use NUM_CORES threads.
RUN      = taskset -c $(CPUS)
OPENROAD = $(RUN) openroad -no_init -no_splash -threads $(NUM_CORES) -exit

# LIBRARIES
# The platform overwrites DONT_USE_CELLS from the design config, so it is given on the command
# line. DFFHQx4 has no scan twin.
DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SS_LIBS     := $(foreach vt,L R SL,$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_SS_nldm_2*.lib*)))
SLICE_SRAMS := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
TOP_SRAMS   := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

ORFS = $(RUN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(CURDIR)/$(BUILD) \
       NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

COMMON_RTL := rtl/mulberry_pkg.sv $(wildcard rtl/common/*.sv)
SLICE_RTL  := $(COMMON_RTL) $(wildcard rtl/slice/*.sv)
TOP_RTL    := $(COMMON_RTL) $(wildcard rtl/top/*.sv)

.PHONY: all synth floorplan place check slice-synth slice-floorplan slice-place slice-views slice-check slice-check-bad \
        top-synth top-floorplan top-place top-check clean
all: place check
synth: slice-synth top-synth
floorplan: slice-floorplan top-floorplan
place: slice-place top-place
check: slice-check top-check

# SLICE
SLICE       := $(BUILD)/slice
SLICE_SYNTH := $(BUILD)/results/asap7/slice/base/1_synth.odb
SLICE_ENV    = SDC_MODE=flow TOP_ROUTING_LAYER=M6 PLACE_DENSITY=0.62 DESIGN_DIR=$(SLICE) SYNTH_DB=$(SLICE_SYNTH) SDC_FILE=constraints/mulberry_slice.sdc \
               LIB_FILES="$(SS_LIBS) $(SLICE_SRAMS)" PLATFORM_DIR=$(PLATFORM_DIR) DONT_USE_CELLS='$(DONT_USE)'

slice-synth: $(SLICE_SYNTH)
$(SLICE_SYNTH): $(SLICE_RTL) constraints/mulberry_slice.sdc flow/slice/config.mk
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/slice/config.mk synth

slice-floorplan: $(SLICE)/pdn.odb
$(SLICE)/floorplan.odb: $(SLICE_SYNTH) flow/scripts/slice_floorplan.tcl flow/scripts/open.tcl flow/scripts/scan_swap.tcl
	mkdir -p $(SLICE)/logs $(SLICE)/reports
	$(SLICE_ENV) $(OPENROAD) flow/scripts/slice_floorplan.tcl |& tee $(SLICE)/logs/floorplan.log
$(SLICE)/pdn.odb: $(SLICE)/floorplan.odb flow/scripts/slice_pdn.tcl
	$(SLICE_ENV) $(OPENROAD) flow/scripts/slice_pdn.tcl |& tee $(SLICE)/logs/pdn.log

slice-place: $(SLICE)/place.odb
$(SLICE)/place.odb: $(SLICE)/pdn.odb flow/scripts/place.tcl
	$(SLICE_ENV) $(OPENROAD) flow/scripts/place.tcl |& tee $(SLICE)/logs/place.log

slice-views: $(SLICE)/views/mulberry_slice.lef
$(SLICE)/views/mulberry_slice.lef: $(SLICE)/place.odb
	mkdir -p $(SLICE)/views
	$(SLICE_ENV) SDC_VIEWS=1 $(OPENROAD) flow/scripts/slice_views.tcl |& tee $(SLICE)/logs/views.log

slice-check: $(SLICE)/place.odb
	$(SLICE_ENV) LEVEL=slice $(OPENROAD) scripts/check_floorplan.tcl |& tee $(SLICE)/logs/check.log

# TOP
TOP       := $(BUILD)/top
TOP_SYNTH := $(BUILD)/results/asap7/top/base/1_synth.odb
TOP_ENV    = SDC_MODE=flow TOP_ROUTING_LAYER=M7 PLACE_DENSITY=0.62 LEGALIZE_REACH_UM=120 DESIGN_DIR=$(TOP) SYNTH_DB=$(TOP_SYNTH) SDC_FILE=constraints/mulberry_ez.sdc \
             LIB_FILES="$(SS_LIBS) $(TOP_SRAMS) $(SLICE)/views/mulberry_slice_slow.lib" \
             PLATFORM_DIR=$(PLATFORM_DIR) DONT_USE_CELLS='$(DONT_USE)' SLICE_DB=$(SLICE)/place.odb

top-synth: $(TOP_SYNTH)
$(TOP_SYNTH): $(TOP_RTL) constraints/mulberry_ez.sdc flow/top/config.mk flow/top/synth_keep.tcl \
              $(SLICE)/views/mulberry_slice.lef
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk SLICE_VIEWS=$(CURDIR)/$(SLICE)/views synth

top-floorplan: $(TOP)/pdn.odb
$(TOP)/floorplan.odb: $(TOP_SYNTH) flow/scripts/top_floorplan.tcl flow/scripts/open.tcl flow/scripts/scan_swap.tcl
	mkdir -p $(TOP)/logs $(TOP)/reports
	$(TOP_ENV) $(OPENROAD) flow/scripts/top_floorplan.tcl |& tee $(TOP)/logs/floorplan.log
$(TOP)/pdn.odb: $(TOP)/floorplan.odb flow/scripts/top_pdn.tcl
	$(TOP_ENV) $(OPENROAD) flow/scripts/top_pdn.tcl |& tee $(TOP)/logs/pdn.log

top-place: $(TOP)/place.odb
$(TOP)/place.odb: $(TOP)/pdn.odb flow/scripts/place.tcl
	$(TOP_ENV) $(OPENROAD) flow/scripts/place.tcl |& tee $(TOP)/logs/place.log

top-check: $(TOP)/place.odb
	$(TOP_ENV) LEVEL=top $(OPENROAD) scripts/check_floorplan.tcl |& tee $(TOP)/logs/check.log

# IN-PHASE THROUGHPUT AGAINST LANE BUFFER DEPTH
# Copies of the RTL with other lane buffer depths and match orders, each run on the workload
# and, for each depth, synthesized with the top's settings (run B5, runs/r18_inphase_depth.rst).
.PHONY: inphase-sweep
INPHASE_JOBS ?= 4
inphase-sweep: $(SLICE)/views/mulberry_slice.lef scripts/inphase_sweep.sh
	JOBS=$(INPHASE_JOBS) $(RUN) scripts/inphase_sweep.sh build/inphase 1 |& tee build/inphase.log

clean:
	rm -rf $(BUILD)

# A placed slice with floorplan faults, which the check must reject.
slice-check-bad: $(SLICE)/place.odb
	DESIGN_DIR=$(SLICE) $(OPENROAD) tests/cases/slice_bad_floorplan.tcl
	! $(SLICE_ENV) LEVEL=slice CHECK_DB=$(SLICE)/bad.odb $(OPENROAD) scripts/check_floorplan.tcl |& tee $(SLICE)/logs/check_bad.log

# LATER STAGES AND OWN CHECKS
-include flow/slice/backend.mk
-include flow/top/backend.mk
-include checks/checks.mk
-include flow/pictures.mk
-include flow/handoff.mk
-include eco/final/final.mk

# SIGN-OFF
# Both revisions, base then final. Each slice is finished and its views written in a make of its
# own, so that its top reads the routed slice's views, and each slice is signed off ahead of its
# top, whose levels check reads the slice's run. The project's checks run after the sign-off runs,
# since they read the netlists and SPEF that those write.
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory slice-handoff slice-gds
	$(MAKE) --no-print-directory final-slice-gds final-slice-views
	$(MAKE) --no-print-directory -k slice-signoff top-signoff final-slice-signoff final-top-signoff \
	  checks checks-bad-inputs final-checks final-slice-check-macros-bad final-top-check-macros-bad

# CI
# The README's test command. Bench, coverage and mutants at both levels, the slice through
# placement with its floorplan and placement checks, and the early sign-off of both levels.
SIGNOFF_CI := build/signoff

.PHONY: ci ci-function ci-slice ci-views ci-early
ci: ci-function ci-slice ci-early

ci-function:
	signoff run signoff/mulberry_ez.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/ci_mulberry_ez & \
	  top=$$!; \
	signoff run signoff/mulberry_slice.toml --only lock,design,bench,mutants --out $(SIGNOFF_CI)/ci_mulberry_slice; \
	  slice=$$?; wait $$top; top=$$?; test $$top -eq 0 -a $$slice -eq 0

ci-slice: $(SLICE)/place.odb
	$(SLICE_ENV) CHECK_DB=$(SLICE)/place.odb $(OPENROAD) scripts/check_placed.tcl |& tee $(SLICE)/logs/check_placed.log
	$(MAKE) --no-print-directory slice-check slice-check-bad

# The top's early run reads the slice's views at every corner; from the placed slice here.
ci-views: $(SLICE)/place.odb
	mkdir -p $(SLICE)/views
	$(SLICE_ENV) SDC_VIEWS=1 VIEW_CORNER=slow $(OPENROAD) flow/scripts/slice_views.tcl |& tee $(SLICE)/logs/views_slow.log
	$(SLICE_ENV) SDC_VIEWS=1 VIEW_CORNER=typical LIB_FILES="$(subst _SS_,_TT_,$(SS_LIBS)) $(SLICE_SRAMS)" \
	  $(OPENROAD) flow/scripts/slice_views.tcl |& tee $(SLICE)/logs/views_typical.log
	$(SLICE_ENV) SDC_VIEWS=1 VIEW_CORNER=fast LIB_FILES="$(subst _SS_,_FF_,$(SS_LIBS)) $(SLICE_SRAMS)" \
	  $(OPENROAD) flow/scripts/slice_views.tcl |& tee $(SLICE)/logs/views_fast.log

ci-early: $(SLICE)/place.odb ci-views $(TOP_SYNTH)
	signoff run signoff/mulberry_slice.toml --early $(SLICE)/place.odb
	signoff run signoff/mulberry_ez.toml --early $(BUILD)/results/asap7/top/base/1_2_yosys.v
