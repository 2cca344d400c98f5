# FINAL REVISION SOURCES
# The frozen sources stay untouched, and the ECO patches apply to a fresh copy.
FINAL_SRC     := build/eco/final/src
FINAL_PATCHED := $(FINAL_SRC)/patched

.PHONY: final-sources
final-sources: $(FINAL_PATCHED)
$(FINAL_PATCHED): $(call digest,$(wildcard rtl/*.sv rtl/*/*.sv model/* tb/* models/*) eco/final/rtl.patch eco/final/bench.patch)
	rm -rf $(FINAL_SRC)
	mkdir -p $(FINAL_SRC)
	cp -r rtl model tb models $(FINAL_SRC)/
	if [ -f eco/final/rtl.patch ]; then patch -p1 -s --no-backup-if-mismatch -d $(FINAL_SRC) < eco/final/rtl.patch; fi
	patch -p1 -s --no-backup-if-mismatch -d $(FINAL_SRC) < eco/final/bench.patch
	touch $@

# The synthesized sources' digest (the package, the common units and the slice's), rewritten only
# when their content changes, so that a change of the bench or of the top's RTL alone leaves the
# final slice's synthesis and every later stage as they are. A dry run
# (make -n) cannot tell that the digest stays, and lists those stages; make itself does not run them.
FINAL_RTL_DIGEST := build/eco/final/rtl.md5
$(FINAL_RTL_DIGEST): $(FINAL_PATCHED)
	cd $(FINAL_SRC) && find rtl/mulberry_pkg.sv rtl/common rtl/slice -type f -name '*.sv' | LC_ALL=C sort | xargs md5sum > $(CURDIR)/$@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# FINAL REVISION OF THE SLICE
# The floorplan is taken from the base slice's database, and the ECO stage buffers every long
# net, not only the output ports. Every other stage is the base's script with the base settings,
# run on the final netlist in a directory of its own, so nothing of the base slice is written.
FINAL_SLICE := $(BUILD)/final/slice
FINAL_SYNTH := $(BUILD)/results/asap7/slice/final/1_synth.odb
FINAL_ENV    = SDC_MODE=flow TOP_ROUTING_LAYER=M6 PLACE_DENSITY=0.62 DESIGN_DIR=$(FINAL_SLICE) SYNTH_DB=$(FINAL_SYNTH) \
               SDC_FILE=constraints/mulberry_slice.sdc LIB_FILES="$(SS_LIBS) $(SLICE_SRAMS)" PLATFORM_DIR=$(PLATFORM_DIR) \
               DONT_USE_CELLS='$(DONT_USE)'
FINAL_CORNERS_ENV = $(FINAL_ENV) SLOW_LIB_FILES="$(SLICE_SLOW_LIBS)" FAST_LIB_FILES="$(SLICE_FAST_LIBS)"

.PHONY: final-slice-synth final-slice-floorplan final-slice-place final-slice-scan final-slice-cts final-slice-grt \
        final-slice-route final-slice-insertion final-slice-root-shift final-slice-eco final-slice-final final-slice-gds final-slice-views final-slice-signoff \
        final-slice-check-macros final-slice-check-macros-bad

final-slice-synth: $(FINAL_SYNTH)
$(FINAL_SYNTH): $(FINAL_RTL_DIGEST) $(call digest,constraints/mulberry_slice.sdc flow/slice/config.mk eco/final/slice_config.mk) $(FLOW_TOOLS)
	rm -rf $(BUILD)/results/asap7/slice/final $(BUILD)/logs/asap7/slice/final
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/eco/final/slice_config.mk synth

final-slice-floorplan: $(FINAL_SLICE)/pdn.odb
$(FINAL_SLICE)/floorplan.odb: $(FINAL_SYNTH) $(SLICE)/floorplan.odb $(call digest,eco/final/slice_floorplan.tcl) $(call digest,flow/scripts/open.tcl) \
                              $(call digest,flow/scripts/scan_swap.tcl)
	mkdir -p $(FINAL_SLICE)/logs $(FINAL_SLICE)/reports
	$(FINAL_ENV) BASE_DB=$(SLICE)/floorplan.odb $(OPENROAD) eco/final/slice_floorplan.tcl |& tee $(FINAL_SLICE)/logs/floorplan.log
$(FINAL_SLICE)/pdn.odb: $(FINAL_SLICE)/floorplan.odb $(call digest,flow/scripts/slice_pdn.tcl)
	$(FINAL_ENV) $(OPENROAD) flow/scripts/slice_pdn.tcl |& tee $(FINAL_SLICE)/logs/pdn.log

final-slice-place: $(FINAL_SLICE)/place.odb
$(FINAL_SLICE)/place.odb: $(FINAL_SLICE)/pdn.odb $(call digest,flow/scripts/place.tcl)
	$(FINAL_ENV) $(OPENROAD) flow/scripts/place.tcl |& tee $(FINAL_SLICE)/logs/place.log

final-slice-scan: $(FINAL_SLICE)/scan.odb
$(FINAL_SLICE)/scan.odb: $(FINAL_SLICE)/place.odb $(call digest,flow/scripts/slice_scan_stitch.tcl)
	$(FINAL_ENV) $(OPENROAD) flow/scripts/slice_scan_stitch.tcl |& tee $(FINAL_SLICE)/logs/scan.log

final-slice-cts: $(FINAL_SLICE)/cts.odb
$(FINAL_SLICE)/cts.odb: $(FINAL_SLICE)/scan.odb $(call digest,flow/scripts/slice_cts.tcl) $(call digest,flow/scripts/slice_corners.tcl)
	$(FINAL_CORNERS_ENV) $(OPENROAD) flow/scripts/slice_cts.tcl |& tee $(FINAL_SLICE)/logs/cts.log

final-slice-grt: $(FINAL_SLICE)/grt.odb
$(FINAL_SLICE)/grt.odb: $(FINAL_SLICE)/cts.odb $(call digest,flow/scripts/slice_grt.tcl)
	$(FINAL_CORNERS_ENV) $(OPENROAD) flow/scripts/slice_grt.tcl |& tee $(FINAL_SLICE)/logs/grt.log

final-slice-route: $(FINAL_SLICE)/route.odb
$(FINAL_SLICE)/route.odb: $(FINAL_SLICE)/grt.odb $(call digest,flow/scripts/slice_route.tcl)
	$(FINAL_CORNERS_ENV) $(OPENROAD) flow/scripts/slice_route.tcl |& tee $(FINAL_SLICE)/logs/route.log

# The base slice's clock window stage: Vt swaps of the clock buffers above the earliest and
# latest sinks, on the extracted route, ahead of the ECO.
final-slice-insertion: $(FINAL_SLICE)/insertion.odb
$(FINAL_SLICE)/insertion.odb: $(FINAL_SLICE)/route.odb $(call digest,flow/scripts/slice_extract.tcl) $(call digest,flow/scripts/slice_insertion.tcl)
	$(FINAL_ENV) $(OPENROAD) flow/scripts/slice_extract.tcl |& tee $(FINAL_SLICE)/logs/extract.log
	$(FINAL_ENV) $(OPENROAD) flow/scripts/slice_insertion.tcl |& tee $(FINAL_SLICE)/logs/insertion.log

# The final slice's own root shift: the tree's buffers nearest the pin take RVT, so that its
# sinks meet the window's floor and its insertion returns to the base slice's, to which the
# final top's tree (the base top's) was matched.
final-slice-root-shift: $(FINAL_SLICE)/root_shift.odb
$(FINAL_SLICE)/root_shift.odb: $(FINAL_SLICE)/insertion.odb $(call digest,eco/final/slice_root_shift.tcl)
	$(FINAL_ENV) $(OPENROAD) eco/final/slice_root_shift.tcl |& tee $(FINAL_SLICE)/logs/root_shift.log

final-slice-eco: $(FINAL_SLICE)/eco.odb
$(FINAL_SLICE)/eco.odb: $(FINAL_SLICE)/root_shift.odb $(call digest,eco/final/slice_eco.tcl) $(call digest,flow/scripts/slice_corners.tcl)
	$(FINAL_CORNERS_ENV) $(OPENROAD) eco/final/slice_eco.tcl |& tee $(FINAL_SLICE)/logs/eco.log

final-slice-final: $(FINAL_SLICE)/final.odb
$(FINAL_SLICE)/final.odb: $(FINAL_SLICE)/eco.odb $(call digest,flow/scripts/slice_finish.tcl)
	$(FINAL_CORNERS_ENV) $(OPENROAD) flow/scripts/slice_finish.tcl |& tee $(FINAL_SLICE)/logs/final.log

# GDS
# The technology file finds its LEFs from the DEF's folder, so it is written beside it.
final-slice-gds: $(FINAL_SLICE)/final.gds
$(FINAL_SLICE)/klayout.lyt: $(call digest,$(PLATFORM_DIR)/KLayout/asap7.lyt)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $@ \
	  --lef-files $(SLICE_LEFS) --reference-dir $(FINAL_SLICE)
$(FINAL_SLICE)/final.gds: $(FINAL_SLICE)/final.odb $(FINAL_SLICE)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' $(RUN) klayout -zz -rd design_name=mulberry_slice \
	  -rd in_def=$(FINAL_SLICE)/final.def -rd in_files="$(SLICE_GDS_CELLS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(FINAL_SLICE)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py |& tee $(FINAL_SLICE)/logs/gds.log

# HAND-OFF VIEWS
FINAL_VIEW = $(FINAL_ENV) SDC_VIEWS=1 VIEW_DB=final

final-slice-views: $(FINAL_SLICE)/views/mulberry_slice_fast.lib
$(FINAL_SLICE)/views/mulberry_slice_fast.lib: $(FINAL_SLICE)/final.odb $(call digest,flow/scripts/slice_views.tcl)
	mkdir -p $(FINAL_SLICE)/views
	$(FINAL_VIEW) VIEW_CORNER=slow $(OPENROAD) flow/scripts/slice_views.tcl |& tee $(FINAL_SLICE)/logs/views_slow.log
	$(FINAL_VIEW) VIEW_CORNER=typical LIB_FILES="$(SLICE_TYPICAL_LIBS)" $(OPENROAD) flow/scripts/slice_views.tcl \
	  |& tee $(FINAL_SLICE)/logs/views_typical.log
	$(FINAL_VIEW) VIEW_CORNER=fast LIB_FILES="$(SLICE_FAST_LIBS)" $(OPENROAD) flow/scripts/slice_views.tcl \
	  |& tee $(FINAL_SLICE)/logs/views_fast.log

# MACRO PLACEMENT
# Sign-off's frozen table has no key for macros, so every SRAM of the final database is held
# to its place and orientation in the base one here. The bad input moves one SRAM by a site.
final-slice-check-macros: $(FINAL_SLICE)/final.odb $(SLICE)/final.odb eco/final/check_macros.tcl
	BASE_DB=$(SLICE)/final.odb CHECK_DB=$(FINAL_SLICE)/final.odb $(OPENROAD) eco/final/check_macros.tcl \
	  |& tee $(FINAL_SLICE)/logs/check_macros.log

final-slice-check-macros-bad: $(FINAL_SLICE)/final.odb $(SLICE)/final.odb eco/final/check_macros.tcl eco/final/check_macros_bad.tcl
	CHECK_DB=$(FINAL_SLICE)/final.odb BAD_DB=$(FINAL_SLICE)/macros_bad.odb $(OPENROAD) eco/final/check_macros_bad.tcl
	! BASE_DB=$(SLICE)/final.odb CHECK_DB=$(FINAL_SLICE)/macros_bad.odb $(OPENROAD) eco/final/check_macros.tcl \
	  |& tee $(FINAL_SLICE)/logs/check_macros_bad.log

# SIGN-OFF
final-slice-signoff: build/signoff/mulberry_slice_final.pass
build/signoff/mulberry_slice_final.pass: $(SIGNOFF_SOURCES) $(FINAL_SIGNOFF_SOURCES) $(FINAL_SYNTH) $(FINAL_SLICE)/final.gds \
                                         $(FINAL_SLICE)/views/mulberry_slice_fast.lib $(SLICE)/final.odb | $(FINAL_PATCHED)
	$(MAKE) --no-print-directory final-slice-check-macros
	$(call record,mulberry_slice_final,$(FINAL_SLICE)/logs/signoff.log)

# MEASUREMENTS OF THE FINAL SLICE
# Utilization by the plan's definition and cell counts at each stage, and the stencil loop's
# worst paths at SS, TT and FF in func mode, one corner a session.
.PHONY: final-slice-utilization final-slice-stencil-loop
final-slice-utilization: $(FINAL_SLICE)/final.odb eco/final/utilization.tcl
	CHECK_DBS="$(addprefix $(FINAL_SLICE)/,floorplan.odb place.odb final.odb)" $(OPENROAD) eco/final/utilization.tcl \
	  |& tee $(FINAL_SLICE)/logs/utilization.log

final-slice-stencil-loop: $(FINAL_SLICE)/final.odb eco/final/stencil_loop.tcl
	mkdir -p $(FINAL_SLICE)/stencil
	SIGNOFF_MODE=func CORNER=SS DESIGN_DIR=$(FINAL_SLICE) SDC_FILE=constraints/mulberry_slice.sdc \
	  LIB_FILES="$(SLICE_SLOW_LIBS)" $(OPENROAD) eco/final/stencil_loop.tcl |& tee $(FINAL_SLICE)/stencil/ss.log
	SIGNOFF_MODE=func CORNER=TT DESIGN_DIR=$(FINAL_SLICE) SDC_FILE=constraints/mulberry_slice.sdc \
	  LIB_FILES="$(SLICE_TYPICAL_LIBS)" $(OPENROAD) eco/final/stencil_loop.tcl |& tee $(FINAL_SLICE)/stencil/tt.log
	SIGNOFF_MODE=func CORNER=FF DESIGN_DIR=$(FINAL_SLICE) SDC_FILE=constraints/mulberry_slice.sdc \
	  LIB_FILES="$(SLICE_FAST_LIBS)" $(OPENROAD) eco/final/stencil_loop.tcl |& tee $(FINAL_SLICE)/stencil/ff.log

# FINAL REVISION OF THE TOP
# The top is an ECO on the base top's final database, whose outline, pins, macros and routes
# stay valid because the final slice has the base slice's abstract. The final slice's views
# time it again, the repairs act on the extracted wires, and only touched nets are routed again,
# to zero markers. Hold is repaired, because the
# final slice's outputs came about 20 to 30 ps earlier at FF before its root shift: on run T5's
# database its views added 293 hold misses at FF, all from slice outputs (worst -51.7 ps on
# u_slice_2/vis_data). The root shift (run F4) brings its insertion back to the base slice's. With
# FINAL_TOP_REPAIR=0 the base top is only timed again with the final slice's views, and its
# route is kept.
FINAL_TOP        := $(BUILD)/final/top
FINAL_TOP_START  ?= $(TOP)/final.odb
FINAL_TOP_SPEF   ?= $(TOP)/final.spef
FINAL_VIEWS      := $(FINAL_SLICE)/views
FINAL_TOP_REPAIR ?= 1
FINAL_TOP_HOLD   ?= 1
FINAL_TOP_ENV     = SDC_MODE=flow TOP_ROUTING_LAYER=M7 LEGALIZE_REACH_UM=120 DESIGN_DIR=$(FINAL_TOP) \
                    SDC_FILE=constraints/mulberry_ez.sdc PLATFORM_DIR=$(PLATFORM_DIR) DONT_USE_CELLS='$(DONT_USE)' \
                    LIB_FILES="$(SS_LIBS) $(TOP_SRAMS) $(FINAL_VIEWS)/mulberry_slice_slow.lib" \
                    SLOW_LIB_FILES="$(SS_LIBS) $(TOP_SRAMS) $(FINAL_VIEWS)/mulberry_slice_slow.lib" \
                    FAST_LIB_FILES="$(subst _SS_,_FF_,$(SS_LIBS)) $(TOP_SRAMS) $(FINAL_VIEWS)/mulberry_slice_fast.lib"

.PHONY: final-top-eco final-top-final final-top-gds final-top-check-macros final-top-check-macros-bad \
        final-top-signoff

# Run FT6 made the ECO on seven threads.
$(FINAL_TOP)/eco.odb: private override NUM_CORES = 7
$(FINAL_TOP)/eco.odb: private CPUS = $(CPUS_FINAL)

final-top-eco: $(FINAL_TOP)/eco.odb
$(FINAL_TOP)/eco.odb: $(FINAL_TOP_START) $(FINAL_VIEWS)/mulberry_slice_fast.lib $(call digest,eco/final/top_eco.tcl) \
                      $(call digest,flow/scripts/top_corners.tcl) $(call digest,flow/scripts/top_nets.tcl) $(call digest,flow/scripts/detour.tcl) \
                      $(call digest,flow/scripts/eco_route.tcl)
	mkdir -p $(FINAL_TOP)/logs $(FINAL_TOP)/reports
	$(FINAL_TOP_ENV) START_DB=$(FINAL_TOP_START) START_SPEF=$(FINAL_TOP_SPEF) FINAL_TOP_REPAIR=$(FINAL_TOP_REPAIR) FINAL_TOP_HOLD=$(FINAL_TOP_HOLD) \
	  $(OPENROAD) eco/final/top_eco.tcl |& tee $(FINAL_TOP)/logs/eco.log

# The ECO's route is taken to zero markers (eco/final/top_reroute.tcl). Run FT7 made it on seven
# threads.
$(FINAL_TOP)/eco_routed.odb: $(FINAL_TOP)/eco.odb $(call digest,eco/final/top_reroute.tcl) $(call digest,flow/scripts/eco_route.tcl)
	$(FINAL_TOP_ENV) $(OPENROAD) eco/final/top_reroute.tcl |& tee $(FINAL_TOP)/logs/reroute.log
$(FINAL_TOP)/eco_routed.odb: private override NUM_CORES = 7
$(FINAL_TOP)/eco_routed.odb: private CPUS = $(CPUS_FINAL)

final-top-final: $(FINAL_TOP)/final.odb
$(FINAL_TOP)/final.odb: $(FINAL_TOP)/eco_routed.odb $(call digest,eco/final/top_finish.tcl)
	$(FINAL_TOP_ENV) $(OPENROAD) eco/final/top_finish.tcl |& tee $(FINAL_TOP)/logs/final.log

# GDS
# As the base top's, with the final slice's layout merged.
FINAL_TOP_GDS_FILES = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(FINAL_SLICE)/final.gds

final-top-gds: $(FINAL_TOP)/final.gds
$(FINAL_TOP)/final.gds: $(FINAL_TOP)/final.odb $(FINAL_SLICE)/final.gds
	$(RUN) python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(FINAL_TOP)/klayout.lyt --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	  $(FINAL_VIEWS)/mulberry_slice.lef --reference-dir $(CURDIR)/$(FINAL_TOP) \
	  --map-files $(wildcard $(PLATFORM_DIR)/*map) |& tee $(FINAL_TOP)/logs/gds.log
	GDS_ALLOW_EMPTY='fake.*' $(RUN) klayout -zz -rd design_name=mulberry_ez -rd in_def=$(CURDIR)/$(FINAL_TOP)/final.def \
	  -rd in_files="$(FINAL_TOP_GDS_FILES)" -rd seal_file="" -rd out_file=$(CURDIR)/$@ \
	  -rd tech_file=$(CURDIR)/$(FINAL_TOP)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py |& tee -a $(FINAL_TOP)/logs/gds.log

# MACRO PLACEMENT
# The slices and staging SRAMs of the final top are held to their places in the base top. The
# bad input moves slice 0 by a site.
final-top-check-macros: $(FINAL_TOP)/final.odb eco/final/check_macros.tcl
	BASE_DB=$(FINAL_TOP_START) CHECK_DB=$(FINAL_TOP)/final.odb $(OPENROAD) eco/final/check_macros.tcl \
	  |& tee $(FINAL_TOP)/logs/check_macros.log

final-top-check-macros-bad: $(FINAL_TOP)/final.odb eco/final/check_macros.tcl eco/final/check_macros_bad.tcl
	BAD_MASTER=mulberry_slice CHECK_DB=$(FINAL_TOP)/final.odb BAD_DB=$(FINAL_TOP)/macros_bad.odb \
	  $(OPENROAD) eco/final/check_macros_bad.tcl
	! BASE_DB=$(FINAL_TOP_START) CHECK_DB=$(FINAL_TOP)/macros_bad.odb $(OPENROAD) eco/final/check_macros.tcl \
	  |& tee $(FINAL_TOP)/logs/check_macros_bad.log

# SIGN-OFF
# The top's levels check reads the final slice's recorded run, so the slice is signed off first.
final-top-signoff: build/signoff/mulberry_ez_final.pass
build/signoff/mulberry_ez_final.pass: $(SIGNOFF_SOURCES) $(FINAL_SIGNOFF_SOURCES) $(call digest,eco/final/top_bumps.toml) \
                                      $(TOP_SYNTH) $(FINAL_TOP)/final.gds $(FINAL_TOP_START) build/signoff/mulberry_slice_final.pass \
                                      | $(FINAL_PATCHED)
	$(MAKE) --no-print-directory final-top-check-macros
	$(call record,mulberry_ez_final,$(FINAL_TOP)/logs/signoff.log)

# BUMP POINTS
# The final top's sign-off reads the bump points of the base top's grid from this file.
eco/final/top_bumps.toml: $(call digest,scripts/bump_sources.py)
	{ echo "# Written by scripts/bump_sources.py with its defaults (make $@)."; python3 scripts/bump_sources.py; } > $@

-include eco/final/checks_final.mk
