SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD        := build/flow
NUM_CORES    ?= 8

# CPU PLAN
# The machine has 15 cores. make signoff runs the base chain on CPUS_BASE and the final chain
# beside it on CPUS_FINAL, and the base top's ECO rounds and final stage alone on CPUS_WIDE.
# The CPU sets only place the runs; the thread counts decide the results.
CPUS_BASE  ?= 0-7
CPUS_FINAL ?= 8-14
CPUS_WIDE  ?= 0-13
CPUS       ?= $(CPUS_BASE)

# Every run is pinned to CPUS, and its wall time, peak memory and thread count are appended to
# build/stage_times.log.
STAGE_TIMES = build/stage_times.log
RUN      = /usr/bin/time -a -o $(STAGE_TIMES) -f '$@ $(NUM_CORES) threads %e s %M kB' taskset -c $(CPUS)
OPENROAD = $(RUN) openroad -no_init -no_splash -threads $(NUM_CORES) -exit

# CONTENT DIGESTS
# A stage depends on the digests of the committed files that it reads, and a digest is rewritten
# only when its file's content changes. A fresh checkout is newer than every built file, so a
# build folder brought back under a checkout of the same commit then runs no stage again. A dry
# run (make -n) cannot tell that a digest stays, so it lists the stages after it; make runs none.
DIGEST      := build/digest
digest       = $(foreach file,$(1),$(if $(wildcard $(file)/.),,$(DIGEST)/$(patsubst /%,abs/%,$(file)).md5))
KEEP_DIGEST  = if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# Makes that run side by side may check one digest at once, so each writes a file of its own first.
$(DIGEST)/abs/%.md5: /%
	@mkdir -p $(@D) && md5sum < $< > $@.$$$$ && $(KEEP_DIGEST)
$(DIGEST)/%.md5: %
	@mkdir -p $(@D) && md5sum < $< > $@.$$$$ && $(KEEP_DIGEST)
.PRECIOUS: $(DIGEST)/%.md5

# The tools' versions count as inputs: the flow's stages read OpenROAD's and Yosys's, and the
# sign-off runs the command's.
TOOL_VERSION_openroad := openroad -version
TOOL_VERSION_yosys    := yosys -V
TOOL_VERSION_signoff  := signoff --version
$(DIGEST)/tool/%.txt: FORCE
	@mkdir -p $(@D) && $(TOOL_VERSION_$*) > $@.$$$$ 2>&1 && $(KEEP_DIGEST)
.PHONY: FORCE
FORCE:
FLOW_TOOLS    := $(DIGEST)/tool/openroad.txt $(DIGEST)/tool/yosys.txt
SIGNOFF_TOOLS := $(DIGEST)/tool/signoff.txt

# A stage that fails leaves no target behind.
.DELETE_ON_ERROR:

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
$(SLICE_SYNTH): $(call digest,$(SLICE_RTL) constraints/mulberry_slice.sdc flow/slice/config.mk) $(FLOW_TOOLS)
	rm -rf $(BUILD)/results/asap7/slice/base $(BUILD)/logs/asap7/slice/base
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/slice/config.mk synth

slice-floorplan: $(SLICE)/pdn.odb
$(SLICE)/floorplan.odb: $(SLICE_SYNTH) $(call digest,flow/scripts/slice_floorplan.tcl flow/scripts/open.tcl flow/scripts/scan_swap.tcl)
	mkdir -p $(SLICE)/logs $(SLICE)/reports
	$(SLICE_ENV) $(OPENROAD) flow/scripts/slice_floorplan.tcl |& tee $(SLICE)/logs/floorplan.log
$(SLICE)/pdn.odb: $(SLICE)/floorplan.odb $(call digest,flow/scripts/slice_pdn.tcl)
	$(SLICE_ENV) $(OPENROAD) flow/scripts/slice_pdn.tcl |& tee $(SLICE)/logs/pdn.log

slice-place: $(SLICE)/place.odb
$(SLICE)/place.odb: $(SLICE)/pdn.odb $(call digest,flow/scripts/place.tcl)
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
$(TOP_SYNTH): $(call digest,$(TOP_RTL) constraints/mulberry_ez.sdc flow/top/config.mk flow/top/synth_keep.tcl) $(FLOW_TOOLS) \
              $(SLICE)/views/mulberry_slice.lef
	rm -rf $(BUILD)/results/asap7/top/base $(BUILD)/logs/asap7/top/base
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk SLICE_VIEWS=$(CURDIR)/$(SLICE)/views synth

top-floorplan: $(TOP)/pdn.odb
$(TOP)/floorplan.odb: $(TOP_SYNTH) $(call digest,flow/scripts/top_floorplan.tcl flow/scripts/open.tcl flow/scripts/scan_swap.tcl)
	mkdir -p $(TOP)/logs $(TOP)/reports
	$(TOP_ENV) $(OPENROAD) flow/scripts/top_floorplan.tcl |& tee $(TOP)/logs/floorplan.log
$(TOP)/pdn.odb: $(TOP)/floorplan.odb $(call digest,flow/scripts/top_pdn.tcl)
	$(TOP_ENV) $(OPENROAD) flow/scripts/top_pdn.tcl |& tee $(TOP)/logs/pdn.log

top-place: $(TOP)/place.odb
$(TOP)/place.odb: $(TOP)/pdn.odb $(call digest,flow/scripts/place.tcl)
	$(TOP_ENV) $(OPENROAD) flow/scripts/place.tcl |& tee $(TOP)/logs/place.log

top-check: $(TOP)/place.odb
	$(TOP_ENV) LEVEL=top $(OPENROAD) scripts/check_floorplan.tcl |& tee $(TOP)/logs/check.log

# IN-PHASE THROUGHPUT AGAINST LANE BUFFER DEPTH
# Copies of the RTL with other lane buffer depths and match orders, each run on the workload
# and, for each depth, synthesized with the top's settings (run B5, runs/r18_inphase_depth.rst).
.PHONY: inphase-sweep
INPHASE_JOBS ?= 4
inphase-sweep: $(SLICE)/views/mulberry_slice.lef $(call digest,scripts/inphase_sweep.sh)
	JOBS=$(INPHASE_JOBS) $(RUN) scripts/inphase_sweep.sh build/inphase 1 |& tee build/inphase.log

clean:
	rm -rf $(BUILD)

# A placed slice with floorplan faults, which the check must reject.
slice-check-bad: $(SLICE)/place.odb
	DESIGN_DIR=$(SLICE) $(OPENROAD) tests/cases/slice_bad_floorplan.tcl
	! $(SLICE_ENV) LEVEL=slice CHECK_DB=$(SLICE)/bad.odb $(OPENROAD) scripts/check_floorplan.tcl |& tee $(SLICE)/logs/check_bad.log

# RECORDED SIGN-OFF RUNS
# A run's stamp (build/signoff/NAME.pass) is written when it gives SIGNOFF PASS, and the run is
# made again only when a file that it reads has changed. The recorded runs rewrite
# runs/signoff.csv, so they take a lock and run one at a time.
SIGNOFF_SOURCES       := $(call digest,$(sort $(wildcard design.json designs/* signoff/*.toml rtl/*.sv rtl/*/*.sv \
                           model/* models/* tb/* constraints/*))) $(SIGNOFF_TOOLS)
FINAL_SIGNOFF_SOURCES := $(call digest,eco/final/rtl.patch eco/final/bench.patch)

define record
mkdir -p build/signoff
flock build/signoff/record.lock $(RUN) signoff run signoff/$(1).toml --record --out build/signoff/$(1) |& tee $(2)
tail -n 1 $(2) | grep -q '^SIGNOFF PASS'
touch $@
endef

# LATER STAGES AND OWN CHECKS
-include flow/slice/backend.mk
-include flow/top/backend.mk
-include checks/checks.mk
-include flow/pictures.mk
-include flow/handoff.mk
-include eco/final/final.mk
-include eco/tile_engine/tile.mk
-include flow/hold_buffers.mk
-include tests/mutants/mutants.mk

# SIGN-OFF
# Both revisions at both levels from a clean checkout, in phases that follow the CPU plan. Each
# slice is finished and its views written in a make of its own, so that its top reads the routed
# slice's views. The final chain runs beside the base chain, and its make writes its output to
# build/signoff_final_chain.log. The tops with the tile engine change, which are delivered, come
# ahead of the sign-off and own checks of the tops without it. A phase that fails stops the run,
# and make signoff again resumes it: every stage and recorded run whose inputs are unchanged is kept.
SIGNOFF_MAKE = $(MAKE) --no-print-directory
SIDE_LOG     = build/signoff_final_chain.log

define beside
{ $(SIGNOFF_MAKE) CPUS=$(CPUS_FINAL) $(1) >> $(SIDE_LOG) 2>&1; } & side=$$!; \
  $(SIGNOFF_MAKE) CPUS=$(CPUS_BASE) $(2); base=$$?; \
  wait $$side; side=$$?; echo "base chain $$base, final chain $$side (log in $(SIDE_LOG))"; \
  test $$base -eq 0 -a $$side -eq 0
endef

.PHONY: signoff digests
signoff: digests
	$(SIGNOFF_MAKE) CPUS=$(CPUS_BASE) slice-floorplan
	$(call beside,final-slice-gds final-slice-views,slice-handoff slice-gds)
	$(call beside,slice-signoff final-slice-signoff,top-route)
	$(SIGNOFF_MAKE) CPUS=$(CPUS_WIDE) top-final
	$(call beside,final-top-gds,top-gds)
	$(call beside,tile-final-top,tile-top)
	$(call beside,build/signoff/mulberry_ez_final_tile.pass,build/signoff/mulberry_ez_tile.pass)
	$(call beside,build/signoff/tile_final_checks.pass,build/signoff/tile_checks.pass)
	$(call beside,final-top-signoff,top-signoff)
	$(call beside,final-checks-pass,checks-pass)

# Every digest that the stages read, made ahead of the chains that run side by side.
digests: $(FLOW_TOOLS) $(SIGNOFF_TOOLS) $(SIGNOFF_SOURCES) $(FINAL_SIGNOFF_SOURCES) \
         $(call digest,$(sort $(wildcard flow/*/*.mk flow/scripts/* eco/final/*.tcl eco/final/*.mk eco/tile_engine/* scripts/* checks/* \
           tests/cases/checks/*/*)) $(PLATFORM_DIR)/KLayout/asap7.lyt)

# OWN CHECKS AFTER SIGN-OFF
# The checks read the netlists and SPEF that the recorded runs write. Their stamps follow the same
# rule as the runs'.
CHECK_SOURCES := $(call digest,$(sort $(wildcard checks/* checks/models/* tests/cases/checks/*/*)))

.PHONY: checks-pass final-checks-pass
checks-pass: build/signoff/checks.pass
build/signoff/checks.pass: build/signoff/mulberry_ez.pass $(CHECK_SOURCES) $(SIGNOFF_SOURCES)
	$(SIGNOFF_MAKE) -k checks checks-bad-inputs check-slice-shift-held-port
	touch $@

final-checks-pass: build/signoff/final_checks.pass
build/signoff/final_checks.pass: build/signoff/mulberry_ez_final.pass $(CHECK_SOURCES) $(SIGNOFF_SOURCES) \
                                 $(FINAL_SIGNOFF_SOURCES) $(call digest,eco/final/check_macros.tcl eco/final/check_macros_bad.tcl)
	$(SIGNOFF_MAKE) -k final-checks final-slice-check-macros-bad final-top-check-macros-bad
	touch $@

# RELEASE RUNS
# signoff run --release on the six configurations, two at a time on the two CPU sets. Not
# recorded, so they need no lock.
.PHONY: release-runs
release-runs:
	taskset -c $(CPUS_BASE) signoff run signoff/mulberry_slice.toml --release --out build/signoff/release_mulberry_slice \
	  > build/signoff/release_mulberry_slice.log 2>&1 & \
	  taskset -c $(CPUS_FINAL) signoff run signoff/mulberry_slice_final.toml --release \
	  --out build/signoff/release_mulberry_slice_final > build/signoff/release_mulberry_slice_final.log 2>&1; \
	  wait
	taskset -c $(CPUS_BASE) signoff run signoff/mulberry_ez.toml --release --out build/signoff/release_mulberry_ez \
	  > build/signoff/release_mulberry_ez.log 2>&1 & \
	  taskset -c $(CPUS_FINAL) signoff run signoff/mulberry_ez_final.toml --release \
	  --out build/signoff/release_mulberry_ez_final > build/signoff/release_mulberry_ez_final.log 2>&1; \
	  wait
	taskset -c $(CPUS_BASE) signoff run signoff/mulberry_ez_tile.toml --release --out build/signoff/release_mulberry_ez_tile \
	  > build/signoff/release_mulberry_ez_tile.log 2>&1 & \
	  taskset -c $(CPUS_FINAL) signoff run signoff/mulberry_ez_final_tile.toml --release \
	  --out build/signoff/release_mulberry_ez_final_tile > build/signoff/release_mulberry_ez_final_tile.log 2>&1; \
	  wait
	tail -n 1 build/signoff/release_*.log
	for name in mulberry_slice mulberry_slice_final mulberry_ez mulberry_ez_final mulberry_ez_tile mulberry_ez_final_tile; do \
	  tail -n 1 build/signoff/release_$$name.log | grep -q '^SIGNOFF PASS' || exit 1; done

# CI
# The README's test command. Bench, coverage and mutants at both levels, bench and coverage of the
# tile engine change in both revisions with load_rate over 16 seeds, the slice through placement
# with its floorplan and placement checks, and the early sign-off of both levels.
SIGNOFF_CI := build/signoff

.PHONY: ci ci-function ci-slice ci-views ci-early
ci: ci-function ci-slice ci-early

ci-function: tile-sources
	signoff run signoff/mulberry_ez.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/ci_mulberry_ez & \
	  top=$$!; \
	signoff run signoff/mulberry_slice.toml --only lock,design,bench,mutants --out $(SIGNOFF_CI)/ci_mulberry_slice; \
	  slice=$$?; \
	signoff run signoff/mulberry_ez_tile.toml --only lock,design,bench,coverage --out $(SIGNOFF_CI)/ci_mulberry_ez_tile; \
	  tile=$$?; \
	signoff run signoff/mulberry_ez_final_tile.toml --only lock,design,bench,coverage --out $(SIGNOFF_CI)/ci_mulberry_ez_final_tile; \
	  final_tile=$$?; \
	$(MAKE) --no-print-directory load-rate-seeds; seeds=$$?; \
	wait $$top; top=$$?; test $$top -eq 0 -a $$slice -eq 0 -a $$tile -eq 0 -a $$final_tile -eq 0 -a $$seeds -eq 0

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
