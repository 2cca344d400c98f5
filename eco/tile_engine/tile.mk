# TILE ENGINE CHANGE
# The change of the tile engine's link turns and staging port is an ECO on the signed-off tops of
# both revisions. The frozen sources stay untouched: the patches apply to fresh copies, one on the
# base sources and one on the final revision's.
TILE_SRC           := build/eco/tile/src
TILE_PATCHED       := $(TILE_SRC)/patched
TILE_FINAL_SRC     := build/eco/tile/final_src
TILE_FINAL_PATCHED := $(TILE_FINAL_SRC)/patched
TILE_PATCHES       := $(call digest,eco/tile_engine/rtl.patch eco/tile_engine/bench.patch)

.PHONY: tile-sources
tile-sources: $(TILE_PATCHED) $(TILE_FINAL_PATCHED)
$(TILE_PATCHED): $(call digest,$(wildcard rtl/*.sv rtl/*/*.sv model/* tb/* models/*)) $(TILE_PATCHES)
	rm -rf $(TILE_SRC)
	mkdir -p $(TILE_SRC)
	cp -r rtl model tb models $(TILE_SRC)/
	patch -p1 -s --no-backup-if-mismatch -d $(TILE_SRC) < eco/tile_engine/rtl.patch
	patch -p1 -s --no-backup-if-mismatch -d $(TILE_SRC) < eco/tile_engine/bench.patch
	touch $@

$(TILE_FINAL_PATCHED): $(FINAL_PATCHED) $(TILE_PATCHES)
	rm -rf $(TILE_FINAL_SRC)
	mkdir -p $(TILE_FINAL_SRC)
	cp -r $(FINAL_SRC)/rtl $(FINAL_SRC)/model $(FINAL_SRC)/tb $(FINAL_SRC)/models $(TILE_FINAL_SRC)/
	patch -p1 -s --no-backup-if-mismatch -d $(TILE_FINAL_SRC) < eco/tile_engine/rtl.patch
	patch -p1 -s --no-backup-if-mismatch -d $(TILE_FINAL_SRC) < eco/tile_engine/bench.patch
	touch $@

# LOAD RATE OVER SEEDS
# Sign-off runs the bench's load_rate with seed 1. load-rate-seeds runs it with seeds 1 to 16 on
# both revisions' changed sources (scripts/load_rate_seeds.sh, about a minute each), and
# load-rate-seeds-bad on a copy of the base sources in which no beat waits in the held register for
# its unpack register (tests/cases/tile_engine), where it must fail.
TILE_SEEDS := build/eco/tile/seeds
.PHONY: load-rate-seeds load-rate-seeds-bad
load-rate-seeds: $(TILE_PATCHED) $(TILE_FINAL_PATCHED)
	scripts/load_rate_seeds.sh $(TILE_SRC) $(TILE_SEEDS)/base 1 16
	scripts/load_rate_seeds.sh $(TILE_FINAL_SRC) $(TILE_SEEDS)/final 1 16 MULBERRY_FINAL

load-rate-seeds-bad: $(TILE_PATCHED)
	rm -rf $(TILE_SEEDS)/bad_src
	mkdir -p $(TILE_SEEDS)
	cp -r $(TILE_SRC) $(TILE_SEEDS)/bad_src
	patch -p1 -s --no-backup-if-mismatch -d $(TILE_SEEDS)/bad_src < tests/cases/tile_engine/no_held_entry.patch
	! scripts/load_rate_seeds.sh $(TILE_SEEDS)/bad_src $(TILE_SEEDS)/bad 1 16

# The bench's load_turnaround_drawn, not among the sign-off runs, with seeds 1 to 8 on both
# revisions: L2 draws for each returned response credit the cycles until it uses it, 4 to 12. Its
# loads miss their bound (README, Open); the target fails while they do.
.PHONY: load-turnaround-drawn
load-turnaround-drawn: $(TILE_PATCHED) $(TILE_FINAL_PATCHED)
	LOAD_RATE_TEST=load_turnaround_drawn scripts/load_rate_seeds.sh $(TILE_SRC) $(TILE_SEEDS)/drawn_base 1 8; \
	  base=$$?; \
	  LOAD_RATE_TEST=load_turnaround_drawn scripts/load_rate_seeds.sh $(TILE_FINAL_SRC) $(TILE_SEEDS)/drawn_final 1 8 \
	  MULBERRY_FINAL; final=$$?; test $$base -eq 0 -a $$final -eq 0

# SYNTHESIS
# The top's RTL is the same in both revisions, so one netlist serves both. The top's digest of the
# changed sources is rewritten only when their content changes, so that a change of the bench alone
# leaves synthesis and every later stage as they are.
TILE_RTL_DIGEST := build/eco/tile/rtl.md5
$(TILE_RTL_DIGEST): $(TILE_PATCHED)
	cd $(TILE_SRC) && find rtl/mulberry_pkg.sv rtl/common rtl/top -type f -name '*.sv' | LC_ALL=C sort | xargs md5sum > $(CURDIR)/$@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

TILE_SYNTH := $(BUILD)/results/asap7/top/tile/1_synth.odb
tile-synth: $(TILE_SYNTH)
$(TILE_SYNTH): $(TILE_RTL_DIGEST) $(call digest,constraints/mulberry_ez.sdc flow/top/config.mk flow/top/synth_keep.tcl \
                 eco/tile_engine/top_config.mk) $(FLOW_TOOLS) $(SLICE)/views/mulberry_slice_slow.lib
	rm -rf $(BUILD)/results/asap7/top/tile $(BUILD)/logs/asap7/top/tile
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/eco/tile_engine/top_config.mk SLICE_VIEWS=$(CURDIR)/$(SLICE)/views synth

# NETLIST EDITS
# Both netlists are written as connectivity, and eco/tile_engine/eco_cones.py finds the logic
# cones whose function changed and writes the edits that rebuild them on the signed-off database.
TILE_DUMP = $(OPENROAD) eco/tile_engine/dump_netlist.tcl
TILE_LIBS = $(SS_LIBS) $(TOP_SRAMS)

build/eco/tile/new.txt: $(TILE_SYNTH) $(call digest,eco/tile_engine/dump_netlist.tcl)
	DUMP_DB=$(TILE_SYNTH) DUMP_OUT=$@ $(TILE_DUMP)

# ONE REVISION
# $(1) directory name, $(2) start database, $(3) its SPEF, $(4) slice views, $(5) slice GDS,
# $(6) sign-off configuration, $(7) recorded run the sign-off waits for
define tile_top
TILE_$(1)_DIR = $$(BUILD)/tile/$(1)
TILE_$(1)_ENV = SDC_MODE=flow TOP_ROUTING_LAYER=M7 LEGALIZE_REACH_UM=120 DESIGN_DIR=$$(TILE_$(1)_DIR) \
                SDC_FILE=constraints/mulberry_ez.sdc PLATFORM_DIR=$$(PLATFORM_DIR) DONT_USE_CELLS='$$(DONT_USE)' \
                LIB_FILES="$$(SS_LIBS) $$(TOP_SRAMS) $(4)/mulberry_slice_slow.lib" \
                SLOW_LIB_FILES="$$(SS_LIBS) $$(TOP_SRAMS) $(4)/mulberry_slice_slow.lib" \
                FAST_LIB_FILES="$$(subst _SS_,_FF_,$$(SS_LIBS)) $$(TOP_SRAMS) $(4)/mulberry_slice_fast.lib"

build/eco/tile/$(1)_start.txt: $(2) $$(call digest,eco/tile_engine/dump_netlist.tcl)
	DUMP_DB=$(2) DUMP_OUT=$$@ $$(TILE_DUMP)

$$(TILE_$(1)_DIR)/edits.tcl: build/eco/tile/new.txt build/eco/tile/$(1)_start.txt $$(call digest,eco/tile_engine/eco_cones.py)
	mkdir -p $$(TILE_$(1)_DIR)/logs $$(TILE_$(1)_DIR)/reports
	$$(RUN) python3 eco/tile_engine/eco_cones.py build/eco/tile/new.txt build/eco/tile/$(1)_start.txt $$@ \
	  $$(TILE_$(1)_DIR)/reports/edits.rpt $$(TILE_LIBS) $(4)/mulberry_slice_slow.lib

# The edits, their placement and route
$$(TILE_$(1)_DIR)/change.odb: $$(TILE_$(1)_DIR)/edits.tcl $(2) $$(call digest,eco/tile_engine/top_change.tcl \
                                flow/scripts/legalize.tcl flow/scripts/eco_route.tcl)
	$$(TILE_$(1)_ENV) START_DB=$(2) ECO_EDITS=$$(TILE_$(1)_DIR)/edits.tcl $$(OPENROAD) eco/tile_engine/top_change.tcl \
	  |& tee $$(TILE_$(1)_DIR)/logs/change.log
$$(TILE_$(1)_DIR)/change.odb: private override NUM_CORES = 7

# Repair on the extracted wires as the final top's ECO does, then its stages that route to zero
# markers and fill
$$(TILE_$(1)_DIR)/eco.odb: $$(TILE_$(1)_DIR)/change.odb $$(call digest,flow/scripts/top_extract.tcl eco/tile_engine/top_repair.tcl \
                             flow/scripts/top_corners.tcl flow/scripts/detour.tcl)
	$$(TILE_$(1)_ENV) EXTRACT_DB=change EXTRACT_SPEF=change $$(OPENROAD) flow/scripts/top_extract.tcl \
	  |& tee $$(TILE_$(1)_DIR)/logs/extract.log
	$$(TILE_$(1)_ENV) START_DB=$$(TILE_$(1)_DIR)/change.odb START_SPEF=$$(TILE_$(1)_DIR)/change.spef \
	  $$(OPENROAD) eco/tile_engine/top_repair.tcl |& tee $$(TILE_$(1)_DIR)/logs/eco.log
$$(TILE_$(1)_DIR)/eco.odb: private override NUM_CORES = 7

$$(TILE_$(1)_DIR)/eco_routed.odb: $$(TILE_$(1)_DIR)/eco.odb $$(call digest,eco/final/top_reroute.tcl)
	$$(TILE_$(1)_ENV) $$(OPENROAD) eco/final/top_reroute.tcl |& tee $$(TILE_$(1)_DIR)/logs/reroute.log
$$(TILE_$(1)_DIR)/eco_routed.odb: private override NUM_CORES = 7

$$(TILE_$(1)_DIR)/final.odb: $$(TILE_$(1)_DIR)/eco_routed.odb $$(call digest,eco/final/top_finish.tcl)
	$$(TILE_$(1)_ENV) $$(OPENROAD) eco/final/top_finish.tcl |& tee $$(TILE_$(1)_DIR)/logs/final.log

$$(TILE_$(1)_DIR)/final.gds: $$(TILE_$(1)_DIR)/final.odb $(5)
	$$(RUN) python3 $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $$(TILE_$(1)_DIR)/klayout.lyt --lef-files $$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $$(wildcard $$(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $$(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	  $(4)/mulberry_slice.lef --reference-dir $$(CURDIR)/$$(TILE_$(1)_DIR) \
	  --map-files $$(wildcard $$(PLATFORM_DIR)/*map) |& tee $$(TILE_$(1)_DIR)/logs/gds.log
	GDS_ALLOW_EMPTY='fake.*' $$(RUN) klayout -zz -rd design_name=mulberry_ez -rd in_def=$$(CURDIR)/$$(TILE_$(1)_DIR)/final.def \
	  -rd in_files="$$(foreach vt,L R SL,$$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$$(vt)_220121a.gds) $(5)" -rd seal_file="" \
	  -rd out_file=$$(CURDIR)/$$@ -rd tech_file=$$(CURDIR)/$$(TILE_$(1)_DIR)/klayout.lyt -rd layer_map= \
	  -r $$(FLOW_HOME)/util/def2stream.py |& tee -a $$(TILE_$(1)_DIR)/logs/gds.log

build/signoff/$(6).pass: $$(SIGNOFF_SOURCES) $$(TILE_PATCHES) $$(TILE_SYNTH) $$(TILE_$(1)_DIR)/final.gds $(2) $(7) \
                         | $$(TILE_PATCHED) $$(TILE_FINAL_PATCHED)
	BASE_DB=$(2) CHECK_DB=$$(TILE_$(1)_DIR)/final.odb $$(OPENROAD) eco/final/check_macros.tcl \
	  |& tee $$(TILE_$(1)_DIR)/logs/check_macros.log
	$$(call record,$(6),$$(TILE_$(1)_DIR)/logs/signoff.log)
endef

$(eval $(call tile_top,top,$(TOP)/final.odb,$(TOP)/final.spef,$(SLICE)/views,$(SLICE)/final.gds,mulberry_ez_tile,build/signoff/mulberry_slice.pass))
$(eval $(call tile_top,final_top,$(FINAL_TOP)/final.odb,$(FINAL_TOP)/final.spef,$(FINAL_SLICE)/views,$(FINAL_SLICE)/final.gds,mulberry_ez_final_tile,build/signoff/mulberry_slice_final.pass))

.PHONY: tile-top tile-final-top tile-signoff
tile-top: $(TILE_top_DIR)/final.gds
tile-final-top: $(TILE_final_top_DIR)/final.gds
tile-signoff: build/signoff/mulberry_ez_tile.pass build/signoff/mulberry_ez_final_tile.pass

# OWN CHECKS
# The project's own checks on the changed tops' RTL, netlists and parasitics, as for the final
# revision (eco/final/checks_final.mk).
TILE_CHECKS_RTL       = $(TILE_SRC)/rtl/mulberry_pkg.sv $(TILE_SRC)/rtl/common/*.sv $(TILE_SRC)/models/*.sv \
                        $(TILE_SRC)/rtl/slice/*.sv $(TILE_SRC)/rtl/top/*.sv
TILE_FINAL_CHECKS_RTL = $(TILE_FINAL_SRC)/rtl/mulberry_pkg.sv $(TILE_FINAL_SRC)/rtl/common/*.sv \
                        $(TILE_FINAL_SRC)/models/*.sv $(TILE_FINAL_SRC)/rtl/slice/*.sv $(TILE_FINAL_SRC)/rtl/top/*.sv

.PHONY: tile-checks tile-final-checks
tile-checks: $(TILE_PATCHED)
	$(MAKE) --no-print-directory -k checks CHECKS_BUILD=$(BUILD)/tile/checks \
	  TOP_SIGNOFF_OUT=build/signoff/mulberry_ez_tile SLICE_SIGNOFF_OUT=build/signoff/mulberry_slice \
	  CHANNELS_DB=$(TILE_top_DIR)/final.odb RESET_X_RTL="$$(echo $(TILE_CHECKS_RTL))"

tile-final-checks: $(TILE_FINAL_PATCHED)
	$(MAKE) --no-print-directory -k checks CHECKS_BUILD=$(BUILD)/tile/final_checks \
	  TOP_SIGNOFF_OUT=build/signoff/mulberry_ez_final_tile SLICE_SIGNOFF_OUT=build/signoff/mulberry_slice_final \
	  CHANNELS_DB=$(TILE_final_top_DIR)/final.odb RESET_X_RTL="$$(echo $(TILE_FINAL_CHECKS_RTL))"

build/signoff/tile_checks.pass: build/signoff/mulberry_ez_tile.pass $(CHECK_SOURCES) $(SIGNOFF_SOURCES) $(TILE_PATCHES)
	$(SIGNOFF_MAKE) -k tile-checks
	touch $@

build/signoff/tile_final_checks.pass: build/signoff/mulberry_ez_final_tile.pass $(CHECK_SOURCES) $(SIGNOFF_SOURCES) \
                                      $(TILE_PATCHES)
	$(SIGNOFF_MAKE) -k tile-final-checks
	touch $@

# HAND-OFF VIEWS
# The changed tops, in build/handoff/tile/top and build/handoff/final_tile/top. Their slices are
# unchanged, so their views are those of handoff-base-slice and handoff-final-slice.
HANDOFF_SOURCE_tile_top        := $(TILE_top_DIR)
HANDOFF_SOURCE_final_tile_top  := $(TILE_final_top_DIR)
HANDOFF_SLICE_VIEWS_tile       := $(SLICE)/views
HANDOFF_SLICE_VIEWS_final_tile := $(FINAL_SLICE)/views
$(eval $(call handoff_level,tile,top))
$(eval $(call handoff_level,final_tile,top))

.PHONY: handoff-tile
handoff-tile: handoff-tile-top handoff-final_tile-top
