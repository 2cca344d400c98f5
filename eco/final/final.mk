# FINAL REVISION SOURCES
# The frozen sources stay untouched, and the ECO patches apply to a fresh copy.
FINAL_SRC     := build/eco/final/src
FINAL_PATCHED := $(FINAL_SRC)/patched

.PHONY: final-sources
final-sources: $(FINAL_PATCHED)
$(FINAL_PATCHED): $(wildcard rtl/*.sv rtl/*/*.sv model/* tb/* models/*) eco/final/rtl.patch eco/final/bench.patch
	rm -rf $(FINAL_SRC)
	mkdir -p $(FINAL_SRC)
	cp -r rtl model tb models $(FINAL_SRC)/
	if [ -f eco/final/rtl.patch ]; then patch -p1 -s --no-backup-if-mismatch -d $(FINAL_SRC) < eco/final/rtl.patch; fi
	patch -p1 -s --no-backup-if-mismatch -d $(FINAL_SRC) < eco/final/bench.patch
	touch $@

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
        final-slice-route final-slice-eco final-slice-final final-slice-gds final-slice-views final-slice-signoff \
        final-slice-check-macros final-slice-check-macros-bad

final-slice-synth: $(FINAL_SYNTH)
$(FINAL_SYNTH): $(FINAL_PATCHED) constraints/mulberry_slice.sdc flow/slice/config.mk eco/final/slice_config.mk
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/eco/final/slice_config.mk synth

final-slice-floorplan: $(FINAL_SLICE)/pdn.odb
$(FINAL_SLICE)/floorplan.odb: $(FINAL_SYNTH) $(SLICE)/floorplan.odb eco/final/slice_floorplan.tcl flow/scripts/open.tcl \
                              flow/scripts/scan_swap.tcl
	mkdir -p $(FINAL_SLICE)/logs $(FINAL_SLICE)/reports
	$(FINAL_ENV) BASE_DB=$(SLICE)/floorplan.odb $(OPENROAD) eco/final/slice_floorplan.tcl |& tee $(FINAL_SLICE)/logs/floorplan.log
$(FINAL_SLICE)/pdn.odb: $(FINAL_SLICE)/floorplan.odb flow/scripts/slice_pdn.tcl
	$(FINAL_ENV) $(OPENROAD) flow/scripts/slice_pdn.tcl |& tee $(FINAL_SLICE)/logs/pdn.log

final-slice-place: $(FINAL_SLICE)/place.odb
$(FINAL_SLICE)/place.odb: $(FINAL_SLICE)/pdn.odb flow/scripts/place.tcl
	$(FINAL_ENV) $(OPENROAD) flow/scripts/place.tcl |& tee $(FINAL_SLICE)/logs/place.log

final-slice-scan: $(FINAL_SLICE)/scan.odb
$(FINAL_SLICE)/scan.odb: $(FINAL_SLICE)/place.odb flow/scripts/slice_scan_stitch.tcl
	$(FINAL_ENV) $(OPENROAD) flow/scripts/slice_scan_stitch.tcl |& tee $(FINAL_SLICE)/logs/scan.log

final-slice-cts: $(FINAL_SLICE)/cts.odb
$(FINAL_SLICE)/cts.odb: $(FINAL_SLICE)/scan.odb flow/scripts/slice_cts.tcl flow/scripts/slice_corners.tcl
	$(FINAL_CORNERS_ENV) $(OPENROAD) flow/scripts/slice_cts.tcl |& tee $(FINAL_SLICE)/logs/cts.log

final-slice-grt: $(FINAL_SLICE)/grt.odb
$(FINAL_SLICE)/grt.odb: $(FINAL_SLICE)/cts.odb flow/scripts/slice_grt.tcl
	$(FINAL_CORNERS_ENV) $(OPENROAD) flow/scripts/slice_grt.tcl |& tee $(FINAL_SLICE)/logs/grt.log

final-slice-route: $(FINAL_SLICE)/route.odb
$(FINAL_SLICE)/route.odb: $(FINAL_SLICE)/grt.odb flow/scripts/slice_route.tcl
	$(FINAL_CORNERS_ENV) $(OPENROAD) flow/scripts/slice_route.tcl |& tee $(FINAL_SLICE)/logs/route.log

final-slice-eco: $(FINAL_SLICE)/eco.odb
$(FINAL_SLICE)/eco.odb: $(FINAL_SLICE)/route.odb flow/scripts/slice_extract.tcl eco/final/slice_eco.tcl \
                        flow/scripts/slice_corners.tcl
	$(FINAL_ENV) $(OPENROAD) flow/scripts/slice_extract.tcl |& tee $(FINAL_SLICE)/logs/extract.log
	$(FINAL_CORNERS_ENV) $(OPENROAD) eco/final/slice_eco.tcl |& tee $(FINAL_SLICE)/logs/eco.log

final-slice-final: $(FINAL_SLICE)/final.odb
$(FINAL_SLICE)/final.odb: $(FINAL_SLICE)/eco.odb flow/scripts/slice_finish.tcl
	$(FINAL_CORNERS_ENV) $(OPENROAD) flow/scripts/slice_finish.tcl |& tee $(FINAL_SLICE)/logs/final.log

# GDS
# The technology file finds its LEFs from the DEF's folder, so it is written beside it.
final-slice-gds: $(FINAL_SLICE)/final.gds
$(FINAL_SLICE)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(SLICE_LEFS) --reference-dir $(FINAL_SLICE)
$(FINAL_SLICE)/final.gds: $(FINAL_SLICE)/final.odb $(FINAL_SLICE)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' $(RUN) klayout -zz -rd design_name=mulberry_slice \
	  -rd in_def=$(FINAL_SLICE)/final.def -rd in_files="$(SLICE_GDS_CELLS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(FINAL_SLICE)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py |& tee $(FINAL_SLICE)/logs/gds.log

# HAND-OFF VIEWS
FINAL_VIEW = $(FINAL_ENV) SDC_VIEWS=1 VIEW_DB=final

final-slice-views: $(FINAL_SLICE)/views/mulberry_slice_fast.lib
$(FINAL_SLICE)/views/mulberry_slice_fast.lib: $(FINAL_SLICE)/final.odb flow/scripts/slice_views.tcl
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
final-slice-signoff: $(FINAL_SLICE)/final.gds $(FINAL_SLICE)/views/mulberry_slice_fast.lib final-slice-check-macros
	$(RUN) signoff run signoff/mulberry_slice_final.toml --record --out build/signoff/mulberry_slice_final \
	  |& tee $(FINAL_SLICE)/logs/signoff.log
