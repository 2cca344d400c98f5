# SLICE BACK END

SLICE_SLOW_LIBS    := $(SS_LIBS) $(SLICE_SRAMS)
SLICE_TYPICAL_LIBS := $(subst _SS_,_TT_,$(SS_LIBS)) $(SLICE_SRAMS)
SLICE_FAST_LIBS    := $(subst _SS_,_FF_,$(SS_LIBS)) $(SLICE_SRAMS)
SLICE_CORNERS_ENV   = $(SLICE_ENV) SLOW_LIB_FILES="$(SLICE_SLOW_LIBS)" FAST_LIB_FILES="$(SLICE_FAST_LIBS)"

.PHONY: slice-scan slice-cts slice-grt slice-route slice-insertion slice-eco slice-final slice-gds slice-handoff slice-signoff

slice-scan: $(SLICE)/scan.odb
$(SLICE)/scan.odb: $(SLICE)/place.odb $(call digest,flow/scripts/slice_scan_stitch.tcl)
	$(SLICE_ENV) $(OPENROAD) flow/scripts/slice_scan_stitch.tcl |& tee $(SLICE)/logs/scan.log

slice-cts: $(SLICE)/cts.odb
$(SLICE)/cts.odb: $(SLICE)/scan.odb $(call digest,flow/scripts/slice_cts.tcl) $(call digest,flow/scripts/slice_corners.tcl)
	$(SLICE_CORNERS_ENV) $(OPENROAD) flow/scripts/slice_cts.tcl |& tee $(SLICE)/logs/cts.log

slice-grt: $(SLICE)/grt.odb
$(SLICE)/grt.odb: $(SLICE)/cts.odb $(call digest,flow/scripts/slice_grt.tcl)
	$(SLICE_CORNERS_ENV) $(OPENROAD) flow/scripts/slice_grt.tcl |& tee $(SLICE)/logs/grt.log

slice-route: $(SLICE)/route.odb
$(SLICE)/route.odb: $(SLICE)/grt.odb $(call digest,flow/scripts/slice_route.tcl)
	$(SLICE_CORNERS_ENV) $(OPENROAD) flow/scripts/slice_route.tcl |& tee $(SLICE)/logs/route.log

# CLOCK INSERTION WINDOW
# The clock buffers above the earliest and latest sinks change Vt on the extracted route, which
# the ECO then reads, so that its hold repair sees the final clock arrivals.
slice-insertion: $(SLICE)/insertion.odb
$(SLICE)/insertion.odb: $(SLICE)/route.odb $(call digest,flow/scripts/slice_extract.tcl) $(call digest,flow/scripts/slice_insertion.tcl)
	$(SLICE_ENV) $(OPENROAD) flow/scripts/slice_extract.tcl |& tee $(SLICE)/logs/extract.log
	$(SLICE_ENV) $(OPENROAD) flow/scripts/slice_insertion.tcl |& tee $(SLICE)/logs/insertion.log

# ECO
# The last slew and hold misses on extracted wires are repaired on the routed database. Nets
# whose old wire is cut at a gcell edge inside their own pin are routed again with the changed
# ones, since the incremental route otherwise stops there with DRT-1231.
slice-eco: $(SLICE)/eco.odb
$(SLICE)/eco.odb: $(SLICE)/insertion.odb $(call digest,flow/scripts/slice_eco.tcl) $(call digest,flow/scripts/slice_corners.tcl)
	$(SLICE_CORNERS_ENV) $(OPENROAD) flow/scripts/slice_eco.tcl |& tee $(SLICE)/logs/eco.log

slice-final: $(SLICE)/final.odb
$(SLICE)/final.odb: $(SLICE)/eco.odb $(call digest,flow/scripts/slice_finish.tcl)
	$(SLICE_CORNERS_ENV) $(OPENROAD) flow/scripts/slice_finish.tcl |& tee $(SLICE)/logs/final.log

# GDS
# The cells stay instances of the kit's own layouts. The SRAMs have no layout and are
# streamed as their abstracts' pins.
SLICE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
SLICE_GDS_CELLS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

slice-gds: $(SLICE)/final.gds
$(SLICE)/klayout.lyt: $(call digest,$(PLATFORM_DIR)/KLayout/asap7.lyt)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $@ \
	  --lef-files $(SLICE_LEFS) --reference-dir $(SLICE)
$(SLICE)/final.gds: $(SLICE)/final.odb $(SLICE)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' $(RUN) klayout -zz -rd design_name=mulberry_slice \
	  -rd in_def=$(SLICE)/final.def -rd in_files="$(SLICE_GDS_CELLS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(SLICE)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py |& tee $(SLICE)/logs/gds.log

# HAND-OFF VIEWS
# One corner a session, from constraints without a driving cell on the ports.
SLICE_VIEW = $(SLICE_ENV) SDC_VIEWS=1 VIEW_DB=final

slice-handoff: $(SLICE)/views/mulberry_slice_fast.lib
$(SLICE)/views/mulberry_slice_fast.lib: $(SLICE)/final.odb $(call digest,flow/scripts/slice_views.tcl)
	mkdir -p $(SLICE)/views
	$(SLICE_VIEW) VIEW_CORNER=slow $(OPENROAD) flow/scripts/slice_views.tcl |& tee $(SLICE)/logs/views_slow.log
	$(SLICE_VIEW) VIEW_CORNER=typical LIB_FILES="$(SLICE_TYPICAL_LIBS)" $(OPENROAD) flow/scripts/slice_views.tcl \
	  |& tee $(SLICE)/logs/views_typical.log
	$(SLICE_VIEW) VIEW_CORNER=fast LIB_FILES="$(SLICE_FAST_LIBS)" $(OPENROAD) flow/scripts/slice_views.tcl \
	  |& tee $(SLICE)/logs/views_fast.log

# SIGN-OFF
slice-signoff: build/signoff/mulberry_slice.pass
build/signoff/mulberry_slice.pass: $(SIGNOFF_SOURCES) $(SLICE_SYNTH) $(SLICE)/final.gds $(SLICE)/views/mulberry_slice_fast.lib
	$(call record,mulberry_slice,$(SLICE)/logs/signoff.log)
