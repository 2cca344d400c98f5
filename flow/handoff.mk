# HAND-OFF VIEWS
# One folder for each revision and level, build/handoff/REVISION/LEVEL.
HANDOFF         := build/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift
HANDOFF_SCRIPTS := $(call digest,flow/scripts/open.tcl flow/scripts/handoff_views.tcl)

# Final databases, GDS and SPEF by revision and level
HANDOFF_SOURCE_base_slice  := $(BUILD)/slice
HANDOFF_SOURCE_base_top    := $(BUILD)/top
HANDOFF_SOURCE_final_slice := $(BUILD)/final/slice
HANDOFF_SOURCE_final_top   := $(BUILD)/final/top

# The top reads each revision's slice by the views that its own flow wrote.
HANDOFF_SLICE_VIEWS_base  := $(BUILD)/slice/views
HANDOFF_SLICE_VIEWS_final := $(BUILD)/final/slice/views
HANDOFF_SLICE_VIEW_ss     := slow
HANDOFF_SLICE_VIEW_tt     := typical
HANDOFF_SLICE_VIEW_ff     := fast

HANDOFF_DESIGN_slice := mulberry_slice
HANDOFF_DESIGN_top   := mulberry_ez

# Libraries of one corner
# The SRAMs have a typical view only, which every corner loads.
HANDOFF_CELLS_ss := $(SS_LIBS)
HANDOFF_CELLS_tt := $(subst _SS_,_TT_,$(SS_LIBS))
HANDOFF_CELLS_ff := $(subst _SS_,_FF_,$(SS_LIBS))
handoff_slice_view = $(HANDOFF_SLICE_VIEWS_$(1))/mulberry_slice_$(HANDOFF_SLICE_VIEW_$(2)).lib
handoff_macros     = $(if $(filter slice,$(2)),$(SLICE_SRAMS),$(TOP_SRAMS) $(call handoff_slice_view,$(1),$(3)))
handoff_libs       = $(HANDOFF_CELLS_$(3)) $(call handoff_macros,$(1),$(2),$(3))

# ONE CORNER OF ONE LEVEL
# $(1) revision, $(2) level, $(3) corner. The SPEF is extracted once with the kit's single set
# of rules, so every corner gets the same file.
define handoff_corner
$(HANDOFF)/$(1)/$(2)/$(HANDOFF_DESIGN_$(2))_$(3).spef: $(HANDOFF_SOURCE_$(1)_$(2))/final.spef
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2)/$(HANDOFF_DESIGN_$(2))_$(3).lib \
$(HANDOFF)/$(1)/$(2)/insertion_sinks_$(3).rpt \
$(HANDOFF)/$(1)/$(2)/insertion_clock_pins_$(3).rpt \
$(HANDOFF)/$(1)/$(2)/insertion_ports_$(3).rpt &: $(HANDOFF_SOURCE_$(1)_$(2))/final.odb \
    $(HANDOFF_SOURCE_$(1)_$(2))/final.spef $(call digest,constraints/$(HANDOFF_DESIGN_$(2)).sdc) $(HANDOFF_SCRIPTS) \
    $(call handoff_macros,$(1),$(2),$(3))
	mkdir -p $(HANDOFF)/$(1)/$(2)/logs
	SIGNOFF_MODE=func SDC_VIEWS=1 HANDOFF_CORNER=$(3) HANDOFF_DIR=$(HANDOFF)/$(1)/$(2) \
	  HANDOFF_DB=$(HANDOFF_SOURCE_$(1)_$(2))/final.odb HANDOFF_SPEF=$(HANDOFF_SOURCE_$(1)_$(2))/final.spef \
	  SDC_FILE=constraints/$(HANDOFF_DESIGN_$(2)).sdc LIB_FILES="$(call handoff_libs,$(1),$(2),$(3))" \
	  PLATFORM_DIR=$(PLATFORM_DIR) DONT_USE_CELLS='$(DONT_USE)' \
	  $(OPENROAD) flow/scripts/handoff_views.tcl |& tee $(HANDOFF)/$(1)/$(2)/logs/views_$(3).log
endef

# ONE LEVEL
# $(1) revision, $(2) level
define handoff_level
HANDOFF_FILES_$(1)_$(2) := $(addprefix $(HANDOFF)/$(1)/$(2)/, \
  $(addprefix $(HANDOFF_DESIGN_$(2)),.gds .lef .v $(foreach c,$(HANDOFF_CORNERS),_$(c).lib _$(c).spef) \
                                     $(foreach m,$(HANDOFF_MODES),_$(m).sdc)) \
  $(foreach c,$(HANDOFF_CORNERS),insertion_sinks_$(c).rpt insertion_clock_pins_$(c).rpt insertion_ports_$(c).rpt) \
  insertion_histogram.rpt pins.rpt)

.PHONY: handoff-$(1)-$(2)
handoff-$(1)-$(2): $$(HANDOFF_FILES_$(1)_$(2))

$(HANDOFF)/$(1)/$(2)/$(HANDOFF_DESIGN_$(2)).gds: $(HANDOFF_SOURCE_$(1)_$(2))/final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2)/$(HANDOFF_DESIGN_$(2)).lef $(HANDOFF)/$(1)/$(2)/$(HANDOFF_DESIGN_$(2)).v &: \
    $(HANDOFF_SOURCE_$(1)_$(2))/final.odb $(call digest,flow/scripts/handoff_abstract.tcl)
	mkdir -p $(HANDOFF)/$(1)/$(2)/logs
	HANDOFF_DIR=$(HANDOFF)/$(1)/$(2) HANDOFF_DB=$(HANDOFF_SOURCE_$(1)_$(2))/final.odb \
	  LIB_FILES="$(call handoff_libs,$(1),$(2),ss)" \
	  $(OPENROAD) flow/scripts/handoff_abstract.tcl |& tee $(HANDOFF)/$(1)/$(2)/logs/abstract.log

$(HANDOFF)/$(1)/$(2)/pins.rpt: $(HANDOFF_SOURCE_$(1)_$(2))/final.odb $(call digest,flow/scripts/handoff_pins.tcl)
	mkdir -p $$(@D)
	HANDOFF_DIR=$(HANDOFF)/$(1)/$(2) HANDOFF_DB=$$< $(OPENROAD) flow/scripts/handoff_pins.tcl

$(foreach c,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(1),$(2),$(c))))

$(HANDOFF)/$(1)/$(2)/insertion_histogram.rpt: $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(2)/insertion_sinks_$(c).rpt) \
    $(call digest,flow/scripts/handoff_histogram.tcl)
	tclsh flow/scripts/handoff_histogram.tcl $$@ $$(filter %.rpt,$$^)

# An SDC that is not self-contained is kept beside the target as .rejected.
$(HANDOFF)/$(1)/$(2)/$(HANDOFF_DESIGN_$(2))_%.sdc: $(HANDOFF_SOURCE_$(1)_$(2))/final.odb \
    $(HANDOFF_SOURCE_$(1)_$(2))/final.spef $(call digest,constraints/$(HANDOFF_DESIGN_$(2)).sdc) $(call digest,flow/scripts/handoff_sdc.tcl) \
    $(call digest,flow/scripts/handoff_sdc_check.tcl) $(foreach c,$(HANDOFF_CORNERS),$(call handoff_macros,$(1),$(2),$(c)))
	mkdir -p $(HANDOFF)/$(1)/$(2)/logs
	SIGNOFF_MODE=$$* HANDOFF_DIR=$(HANDOFF)/$(1)/$(2) HANDOFF_DB=$(HANDOFF_SOURCE_$(1)_$(2))/final.odb \
	  HANDOFF_SPEF=$(HANDOFF_SOURCE_$(1)_$(2))/final.spef SDC_FILE=constraints/$(HANDOFF_DESIGN_$(2)).sdc \
	  LIB_FILES_SS="$(call handoff_libs,$(1),$(2),ss)" LIB_FILES_TT="$(call handoff_libs,$(1),$(2),tt)" \
	  LIB_FILES_FF="$(call handoff_libs,$(1),$(2),ff)" \
	  $(OPENROAD) flow/scripts/handoff_sdc.tcl |& tee $(HANDOFF)/$(1)/$(2)/logs/sdc_$$*.log
	tclsh flow/scripts/handoff_sdc_check.tcl $$@ || { mv $$@ $$@.rejected; false; }
endef

$(foreach r,base final,$(foreach l,slice top,$(eval $(call handoff_level,$(r),$(l)))))

# EXCERPTS
# The tops' clock pin, port and histogram excerpts in runs/handoff, from the runs named here.
HANDOFF_RUN_base_top  ?= T11
HANDOFF_RUN_final_top ?= FT6
.PHONY: handoff-excerpts
handoff-excerpts: handoff-base-top handoff-final-top flow/scripts/handoff_excerpts.py
	python3 flow/scripts/handoff_excerpts.py $(HANDOFF)/base/top base top $(HANDOFF_RUN_base_top) runs/handoff
	python3 flow/scripts/handoff_excerpts.py $(HANDOFF)/final/top final top $(HANDOFF_RUN_final_top) runs/handoff

.PHONY: handoff handoff-base handoff-final handoff-sdc-check-bad
handoff: handoff-base handoff-final
handoff-base: handoff-base-slice handoff-base-top
handoff-final: handoff-final-slice handoff-final-top

# The committed constraints source the sign-off helper and read the environment, so the
# check must reject them.
handoff-sdc-check-bad:
	! tclsh flow/scripts/handoff_sdc_check.tcl constraints/mulberry_slice.sdc
