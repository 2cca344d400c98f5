# FINAL REVISION CHECKS
# The project's own checks, run on the final revision's RTL, netlists and parasitics. The
# scripts are the base's, so their bad inputs are those of checks-bad-inputs.
FINAL_CHECKS_RTL = build/eco/final/src/rtl/mulberry_pkg.sv build/eco/final/src/rtl/common/*.sv \
                   build/eco/final/src/models/*.sv build/eco/final/src/rtl/slice/*.sv build/eco/final/src/rtl/top/*.sv

.PHONY: final-checks
final-checks: $(FINAL_PATCHED)
	$(MAKE) --no-print-directory -k checks CHECKS_BUILD=$(BUILD)/final/checks \
	  TOP_SIGNOFF_OUT=build/signoff/mulberry_ez_final SLICE_SIGNOFF_OUT=build/signoff/mulberry_slice_final \
	  CHANNELS_DB=$(FINAL_TOP)/final.odb RESET_X_RTL="$$(echo $(FINAL_CHECKS_RTL))"
