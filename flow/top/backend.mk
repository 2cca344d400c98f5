# TOP BACK END

# SLICE VIEWS
# The slice enters by the views in $(SLICE)/views, which are the routed slice's once its fast view
# exists. Before that only a placed slice's abstract and slow view are there, and the slow view
# also stands in at the fast corner.
SLICE_VIEW_DIR  := $(SLICE)/views
SLICE_ROUTED    := $(wildcard $(SLICE_VIEW_DIR)/mulberry_slice_fast.lib)
SLICE_SLOW_LIB  := $(if $(SLICE_ROUTED),$(SLICE_VIEW_DIR)/mulberry_slice_slow.lib,$(TOP)/views/mulberry_slice_slow.lib)
SLICE_FAST_LIB  := $(or $(SLICE_ROUTED),$(SLICE_SLOW_LIB))

# A placed slice's clock is ideal, so its view puts every sink's load on core_clk (about 1.7 pF),
# gives the unbuffered net as the clock tree path and times its ports from that ideal clock. The
# top's copy of such a view takes the slice's planned insertion, the load of the two BUFx16f that
# the slice's tree puts on its pin, and port arcs moved by the insertion as a routed slice's view
# would give them.
SLICE_INSERTION_PS ?= 270
SLICE_CLOCK_PIN_FF ?= 4.5

$(TOP)/views/mulberry_slice_slow.lib: $(SLICE_VIEW_DIR)/mulberry_slice_slow.lib $(call digest,flow/scripts/top_slice_view.tcl)
	mkdir -p $(TOP)/views
	tclsh flow/scripts/top_slice_view.tcl $< $@ $(SLICE_INSERTION_PS) $(SLICE_CLOCK_PIN_FF)

TOP_SLOW_LIBS   := $(SS_LIBS) $(TOP_SRAMS) $(SLICE_SLOW_LIB)
TOP_FAST_LIBS   := $(subst _SS_,_FF_,$(SS_LIBS)) $(TOP_SRAMS) $(SLICE_FAST_LIB)
TOP_CORNERS_ENV  = $(TOP_ENV) SLOW_LIB_FILES="$(TOP_SLOW_LIBS)" FAST_LIB_FILES="$(TOP_FAST_LIBS)" \
                   SLICE_LEF=$(SLICE_VIEW_DIR)/mulberry_slice.lef

# Cell and macro layouts for the GDS. The slice's own GDS is merged once it is routed, and the
# kit's SRAMs have none.
SLICE_GDS      := $(wildcard $(SLICE)/final.gds)
TOP_GDS_FILES  := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(SLICE_GDS)
TOP_GDS_EMPTY  := fake.*$(if $(SLICE_GDS),,|mulberry_slice)

.PHONY: top-scan top-cts top-grt top-route top-eco top-eco2 top-eco3 top-eco4 top-eco5 top-eco6 top-eco7 top-final top-gds top-signoff

top-scan: $(TOP)/scan.odb
$(TOP)/scan.odb: $(TOP)/place.odb $(call digest,flow/scripts/top_scan_stitch.tcl)
	$(TOP_ENV) $(OPENROAD) flow/scripts/top_scan_stitch.tcl |& tee $(TOP)/logs/scan.log

top-cts: $(TOP)/cts.odb
# The top's registers are matched to the slices' mean sink insertion in the slice's per-pin report.
$(TOP)/cts.odb: $(TOP)/scan.odb $(call digest,flow/scripts/top_cts.tcl) $(call digest,flow/scripts/top_clock.tcl) $(call digest,flow/scripts/top_corners.tcl) \
                $(call digest,flow/scripts/detour.tcl) $(SLICE_SLOW_LIB)
	$(TOP_CORNERS_ENV) SLICE_INSERTION_REPORT=$(SLICE)/reports/clock_insertion_slow.rpt $(OPENROAD) flow/scripts/top_cts.tcl \
	  |& tee $(TOP)/logs/cts.log

top-grt: $(TOP)/grt.odb
$(TOP)/grt.odb: $(TOP)/cts.odb $(call digest,flow/scripts/top_grt.tcl) $(call digest,flow/scripts/detour.tcl)
	$(TOP_CORNERS_ENV) $(OPENROAD) flow/scripts/top_grt.tcl |& tee $(TOP)/logs/grt.log

top-route: $(TOP)/route.odb
$(TOP)/route.odb: $(TOP)/grt.odb $(call digest,flow/scripts/top_route.tcl)
	$(TOP_CORNERS_ENV) $(OPENROAD) flow/scripts/top_route.tcl |& tee $(TOP)/logs/route.log

# ECO
# Setup, slew and hold are repaired again on the extracted wires of the routed database, clock
# nets left across a slice get their corner buffer, and the changed nets are routed again. The
# final database is made from the ECO's.
TOP_ECO_HOLD ?= 1
top-eco: $(TOP)/eco.odb
$(TOP)/eco.odb: $(TOP)/route.odb $(call digest,flow/scripts/top_extract.tcl) $(call digest,flow/scripts/top_eco.tcl) $(call digest,flow/scripts/top_nets.tcl) $(call digest,flow/scripts/detour.tcl)
	$(TOP_ENV) $(OPENROAD) flow/scripts/top_extract.tcl |& tee $(TOP)/logs/extract.log
	$(TOP_CORNERS_ENV) TOP_ECO_HOLD=$(TOP_ECO_HOLD) $(OPENROAD) flow/scripts/top_eco.tcl |& tee $(TOP)/logs/eco.log

# The second round repairs slew, setup and hold on the extracted wires of the first round's
# route, without touching the clock (flow/scripts/top_eco2.tcl says why).
top-eco2: $(TOP)/eco2.odb
$(TOP)/eco2.odb: $(TOP)/eco.odb $(call digest,flow/scripts/top_extract.tcl) $(call digest,flow/scripts/top_eco2.tcl) $(call digest,flow/scripts/eco_route.tcl) \
                 $(call digest,flow/scripts/top_nets.tcl)
	$(TOP_ENV) EXTRACT_DB=eco EXTRACT_SPEF=eco2_before $(OPENROAD) flow/scripts/top_extract.tcl |& tee $(TOP)/logs/extract2.log
	$(TOP_CORNERS_ENV) $(OPENROAD) flow/scripts/top_eco2.tcl |& tee $(TOP)/logs/eco2.log

# The third round mends what sign-off of run T8b found after the second, each miss at its cause
# on the routed database (flow/scripts/top_eco3.tcl lists them).
top-eco3: $(TOP)/eco3.odb
$(TOP)/eco3.odb: $(TOP)/eco2.odb $(call digest,flow/scripts/top_extract.tcl) $(call digest,flow/scripts/top_eco3.tcl) $(call digest,flow/scripts/eco_route.tcl) \
                 $(call digest,flow/scripts/top_nets.tcl) $(call digest,flow/scripts/top_clock.tcl)
	$(TOP_ENV) EXTRACT_DB=eco2 EXTRACT_SPEF=eco3_before $(OPENROAD) flow/scripts/top_extract.tcl |& tee $(TOP)/logs/extract3.log
	$(TOP_CORNERS_ENV) $(OPENROAD) flow/scripts/top_eco3.tcl |& tee $(TOP)/logs/eco3.log

# The fourth round gives the input ports the hold margin that the flat block's timing asks for
# (flow/scripts/top_eco4.tcl says why).
top-eco4: $(TOP)/eco4.odb
$(TOP)/eco4.odb: $(TOP)/eco3.odb $(call digest,flow/scripts/top_extract.tcl) $(call digest,flow/scripts/top_eco4.tcl) $(call digest,flow/scripts/eco_route.tcl) \
                 $(call digest,flow/scripts/top_nets.tcl)
	$(TOP_ENV) EXTRACT_DB=eco3 EXTRACT_SPEF=eco4_before $(OPENROAD) flow/scripts/top_extract.tcl |& tee $(TOP)/logs/extract4.log
	$(TOP_CORNERS_ENV) $(OPENROAD) flow/scripts/top_eco4.tcl |& tee $(TOP)/logs/eco4.log

# The fifth round moves the third round's ties out of the channels (flow/scripts/top_eco5.tcl).
top-eco5: $(TOP)/eco5.odb
$(TOP)/eco5.odb: $(TOP)/eco4.odb $(call digest,flow/scripts/top_eco5.tcl) $(call digest,flow/scripts/eco_route.tcl) $(call digest,flow/scripts/top_nets.tcl)
	$(TOP_CORNERS_ENV) $(OPENROAD) flow/scripts/top_eco5.tcl |& tee $(TOP)/logs/eco5.log

# The sixth round brings the top's registers to the slices' sink window by taking clock stages out
# ahead of the taps that came late on the routed wires (flow/scripts/top_eco6.tcl).
$(TOP)/eco6_before.spef: $(TOP)/eco5.odb $(call digest,flow/scripts/top_extract.tcl)
	$(TOP_ENV) EXTRACT_DB=eco5 EXTRACT_SPEF=eco6_before $(OPENROAD) flow/scripts/top_extract.tcl |& tee $(TOP)/logs/extract6.log

top-eco6: $(TOP)/eco6.odb
$(TOP)/eco6.odb: $(TOP)/eco5.odb $(TOP)/eco6_before.spef $(call digest,flow/scripts/top_eco6.tcl) $(call digest,flow/scripts/eco_route.tcl) \
                 $(call digest,flow/scripts/top_nets.tcl) $(SLICE)/reports/clock_insertion_slow.rpt
	$(TOP_CORNERS_ENV) SLICE_INSERTION_REPORT=$(SLICE)/reports/clock_insertion_slow.rpt $(OPENROAD) flow/scripts/top_eco6.tcl \
	  |& tee $(TOP)/logs/eco6.log

# Run T12 made every ECO round and the final stage on fourteen threads, with no other chain beside.
TOP_WIDE_STAGES := $(TOP)/eco.odb $(TOP)/eco2.odb $(TOP)/eco3.odb $(TOP)/eco4.odb $(TOP)/eco5.odb \
                   $(TOP)/eco6_before.spef $(TOP)/eco6.odb $(TOP)/final.odb
$(TOP_WIDE_STAGES): private override NUM_CORES = 14
$(TOP_WIDE_STAGES): private CPUS = $(CPUS_WIDE)

# The seventh round buffers the nets whose routed wires break the transition limit
# (flow/scripts/top_eco7.tcl). Run T12 made it on seven threads on CPUS_FINAL.
$(TOP)/eco7_before.spef: $(TOP)/eco6.odb $(call digest,flow/scripts/top_extract.tcl)
	$(TOP_ENV) EXTRACT_DB=eco6 EXTRACT_SPEF=eco7_before $(OPENROAD) flow/scripts/top_extract.tcl |& tee $(TOP)/logs/extract7.log

top-eco7: $(TOP)/eco7.odb
$(TOP)/eco7.odb: $(TOP)/eco6.odb $(TOP)/eco7_before.spef $(SLICE_VIEW_DIR)/mulberry_slice_fast.lib $(call digest,flow/scripts/top_eco7.tcl) $(call digest,flow/scripts/eco_route.tcl) \
                 $(call digest,flow/scripts/top_nets.tcl)
	$(TOP_CORNERS_ENV) TYPICAL_LIB_FILES="$(subst _SS_,_TT_,$(SS_LIBS)) $(TOP_SRAMS) $(SLICE_VIEW_DIR)/mulberry_slice_typical.lib" \
	  $(OPENROAD) flow/scripts/top_eco7.tcl |& tee $(TOP)/logs/eco7.log
$(TOP)/eco7_before.spef $(TOP)/eco7.odb: private override NUM_CORES = 7
$(TOP)/eco7_before.spef $(TOP)/eco7.odb: private CPUS = $(CPUS_FINAL)

top-final: $(TOP)/final.odb
$(TOP)/final.odb: $(TOP)/eco7.odb $(call digest,flow/scripts/top_final.tcl) $(call digest,flow/scripts/top_nets.tcl)
	$(TOP_CORNERS_ENV) $(OPENROAD) flow/scripts/top_final.tcl |& tee $(TOP)/logs/final.log

# KLayout streams the final DEF with the technology file that ORFS generates for this design,
# and the cells' and the slice's layouts are merged in.
top-gds: $(TOP)/final.gds
$(TOP)/final.gds: $(TOP)/final.odb
	$(RUN) python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(TOP)/klayout.lyt --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	  $(SLICE_VIEW_DIR)/mulberry_slice.lef --reference-dir $(CURDIR)/$(TOP) \
	  --map-files $(wildcard $(PLATFORM_DIR)/*map) |& tee $(TOP)/logs/gds.log
	GDS_ALLOW_EMPTY='$(TOP_GDS_EMPTY)' $(RUN) klayout -zz -rd design_name=mulberry_ez -rd in_def=$(CURDIR)/$(TOP)/final.def \
	  -rd in_files="$(TOP_GDS_FILES)" -rd seal_file="" -rd out_file=$(CURDIR)/$@ \
	  -rd tech_file=$(CURDIR)/$(TOP)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py |& tee -a $(TOP)/logs/gds.log

# The levels check reads the slice's recorded run.
top-signoff: build/signoff/mulberry_ez.pass
build/signoff/mulberry_ez.pass: $(SIGNOFF_SOURCES) $(TOP_SYNTH) $(TOP)/final.gds build/signoff/mulberry_slice.pass
	$(call record,mulberry_ez,$(TOP)/logs/signoff.log)
