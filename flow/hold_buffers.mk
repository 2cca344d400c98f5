# HOLD BUFFERS BY CLASS

HOLD_FLOW    ?= $(BUILD)
HOLD_SIGNOFF ?= build/signoff
HOLD_OUT     ?= build/hold
HOLD_CPUS    ?= 14
HOLD_OPENROAD = taskset -c $(HOLD_CPUS) openroad -no_init -no_splash -threads 1 -exit

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1, so in shift mode the
# gated registers would have no clock. The gates' GCLK arc loses its condition in these copies of
# the sequential views, as in sign-off's own copies.
HOLD_FF_LIBS  = $(subst _SS_,_FF_,$(SS_LIBS))
HOLD_SEQ_LIBS = $(foreach lib,$(HOLD_FF_LIBS),$(if $(findstring _SEQ_,$(lib)),$(HOLD_OUT)/liberty/$(notdir $(lib))))
HOLD_LIBS     = $(foreach lib,$(HOLD_FF_LIBS),$(if $(findstring _SEQ_,$(lib)),,$(lib))) $(HOLD_SEQ_LIBS)

$(HOLD_OUT)/liberty/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	mkdir -p $(dir $@)
	sed '/timing_type : combinational_fall;/{n;s/^\( *\)when : "(ENA) + (!ENA \* SE)";$$/\1/}' $< > $@

# Stages with hold repair, in flow order.
HOLD_SLICE_STAGES = cts $(HOLD_FLOW)/slice/cts.odb grt $(HOLD_FLOW)/slice/grt.odb eco $(HOLD_FLOW)/slice/eco.odb
HOLD_FINAL_SLICE_STAGES = cts $(HOLD_FLOW)/final/slice/cts.odb grt $(HOLD_FLOW)/final/slice/grt.odb \
                          eco $(HOLD_FLOW)/final/slice/eco.odb
HOLD_TOP_STAGES = cts $(HOLD_FLOW)/top/cts.odb eco $(HOLD_FLOW)/top/eco.odb eco2 $(HOLD_FLOW)/top/eco2.odb \
                  eco3 $(HOLD_FLOW)/top/eco3.odb eco4 $(HOLD_FLOW)/top/eco4.odb eco6 $(HOLD_FLOW)/top/eco6.odb
HOLD_FINAL_TOP_STAGES = $(HOLD_TOP_STAGES) final_eco $(HOLD_FLOW)/final/top/eco.odb

HOLD_S5_ENV  = HOLD_RUN=S5 HOLD_DB=$(HOLD_FLOW)/slice/final.odb HOLD_SPEF=$(HOLD_SIGNOFF)/mulberry_slice/parasitics/FF.spef \
               SDC_FILE=constraints/mulberry_slice.sdc LIB_FILES="$(HOLD_LIBS) $(SLICE_SRAMS)" \
               HOLD_STAGES="$(HOLD_SLICE_STAGES)"
HOLD_F4_ENV  = HOLD_RUN=F4 HOLD_DB=$(HOLD_FLOW)/final/slice/final.odb \
               HOLD_SPEF=$(HOLD_SIGNOFF)/mulberry_slice_final/parasitics/FF.spef \
               SDC_FILE=constraints/mulberry_slice.sdc LIB_FILES="$(HOLD_LIBS) $(SLICE_SRAMS)" \
               HOLD_STAGES="$(HOLD_FINAL_SLICE_STAGES)"
HOLD_T11_ENV = HOLD_RUN=T11 HOLD_DB=$(HOLD_FLOW)/top/final.odb HOLD_SPEF=$(HOLD_SIGNOFF)/mulberry_ez/parasitics/FF.spef \
               SDC_FILE=constraints/mulberry_ez.sdc \
               LIB_FILES="$(HOLD_LIBS) $(TOP_SRAMS) $(HOLD_FLOW)/slice/views/mulberry_slice_fast.lib" \
               HOLD_STAGES="$(HOLD_TOP_STAGES)"
HOLD_FT6_ENV = HOLD_RUN=FT6 HOLD_DB=$(HOLD_FLOW)/final/top/final.odb \
               HOLD_SPEF=$(HOLD_SIGNOFF)/mulberry_ez_final/parasitics/FF.spef SDC_FILE=constraints/mulberry_ez.sdc \
               LIB_FILES="$(HOLD_LIBS) $(TOP_SRAMS) $(HOLD_FLOW)/final/slice/views/mulberry_slice_fast.lib" \
               HOLD_STAGES="$(HOLD_FINAL_TOP_STAGES)"

# One session a mode, each with the fast corner alone, as sign-off times hold. The databases
# are only read.
.PHONY: hold-buffers hold-buffers-s5 hold-buffers-f4 hold-buffers-t11 hold-buffers-ft6
hold-buffers: hold-buffers-s5 hold-buffers-f4 hold-buffers-t11 hold-buffers-ft6

hold-buffers-s5: HOLD_ENV = $(HOLD_S5_ENV)
hold-buffers-f4: HOLD_ENV = $(HOLD_F4_ENV)
hold-buffers-t11: HOLD_ENV = $(HOLD_T11_ENV)
hold-buffers-ft6: HOLD_ENV = $(HOLD_FT6_ENV)

hold-buffers-s5 hold-buffers-f4 hold-buffers-t11 hold-buffers-ft6: hold-buffers-%: $(HOLD_SEQ_LIBS) scripts/hold_buffers.tcl
	mkdir -p $(HOLD_OUT)
	$(HOLD_ENV) HOLD_MODE=func HOLD_OUTPUT=$(HOLD_OUT)/$*_func $(HOLD_OPENROAD) scripts/hold_buffers.tcl \
	  |& tee $(HOLD_OUT)/$*_func.log
	$(HOLD_ENV) HOLD_MODE=shift HOLD_OUTPUT=$(HOLD_OUT)/$*_shift $(HOLD_OPENROAD) scripts/hold_buffers.tcl \
	  |& tee $(HOLD_OUT)/$*_shift.log
