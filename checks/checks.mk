# PROJECT CHECKS

CHECKS_BUILD   := build/checks
CHECKS_THREADS := 4
CPUS           ?= 0-7
CHECKS_RUN      = taskset -c $(CPUS)

TOP_SIGNOFF_OUT   ?= build/signoff/mulberry_ez
SLICE_SIGNOFF_OUT ?= build/signoff/mulberry_slice
TOP_FINAL_V       ?= $(TOP_SIGNOFF_OUT)/layout/final.v
SLICE_FINAL_V     ?= $(SLICE_SIGNOFF_OUT)/layout/final.v
TOP_SPEF          ?= $(TOP_SIGNOFF_OUT)/parasitics/{corner}.spef
SLICE_SPEF        ?= $(SLICE_SIGNOFF_OUT)/parasitics/{corner}.spef
CHANNELS_DB       ?= build/flow/top/final.odb
SLICE_INSTANCES   := u_slice_0 u_slice_1 u_slice_2 u_slice_3
SRAM_LIBS         := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeregfile_128x64.lib fakeram7_256x32.lib fakeram_256x128.lib)
SRAM_MODELS       := $(sort $(wildcard models/*.sv))

# Limits of the specification
INSERTION_LIMIT_PS := 595
SKEW_LIMIT_PS      := 100
SLVT_LIMIT_PCT     := 32
CHANNEL_LIMIT_UM   := 12

.PHONY: checks check-reset-x check-scan-slice check-scan-top check-clock-tree check-flat-timing check-slvt \
        check-channels checks-bad-inputs checks-standin-gcd

checks: check-reset-x check-scan-slice check-scan-top check-clock-tree check-flat-timing check-slvt check-channels

# RESET X
# Fails on tests/cases/checks/reset_x/mulberry_reset_sync.sv, a synchronizer that never
# asserts its reset: every control output stays X (checks-bad-inputs).
RESET_X_RTL := rtl/mulberry_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(SRAM_MODELS) \
               $(sort $(wildcard rtl/slice/*.sv)) $(sort $(wildcard rtl/top/*.sv))

check-reset-x:
	checks/reset_x.sh $(CHECKS_BUILD)/reset_x $(RESET_X_RTL)

# SCAN SHIFT
# Netlists are the routed ones that signoff writes. A chain report (lines of "INDEX LENGTH")
# is compared when SCAN_SLICE_CHAINS or SCAN_TOP_CHAINS names one. Fails on
# tests/cases/checks/scan/broken.v, where one flop still takes SI from its own QN, so
# scan_out[1] never becomes known (checks-bad-inputs).
SCAN_SHIFT = $(CHECKS_RUN) python3 checks/scan_shift.py --set scan_en=1 --set test_mode=1 --set core_rst_n=1

check-scan-slice:
	$(SCAN_SHIFT) --name check-scan-slice --top mulberry_slice --netlist $(SLICE_FINAL_V) \
	  $(addprefix --model ,$(SRAM_MODELS)) $(if $(SCAN_SLICE_CHAINS),--chains $(SCAN_SLICE_CHAINS)) \
	  --output $(CHECKS_BUILD)/scan_slice

check-scan-top:
	$(SCAN_SHIFT) --set ring_rst_n=1 --name check-scan-top --top mulberry_ez --netlist $(TOP_FINAL_V) \
	  --netlist $(SLICE_FINAL_V) $(addprefix --model ,$(SRAM_MODELS)) \
	  $(if $(SCAN_TOP_CHAINS),--chains $(SCAN_TOP_CHAINS)) --output $(CHECKS_BUILD)/scan_top

# FLAT CLOCK TREE AND TIMING
# Both read the two levels' final netlists, each slice copy's SPEF under its instance, the
# top's SPEF and the top's SDC, in one sta session per mode and corner. Both fail on
# tests/cases/checks/flat/slow_branch.spef, which puts 40 kOhm into one slice's clock branch
# of a two-copy stand-in built on the stock gcd design, and both fail in shift on
# tests/cases/checks/shift/gated_port_held.sdc, which holds scan_en at 1 at the port, so the
# registers behind the clock gate get no rising clock arrival (checks-bad-inputs).
FLAT_ENV = FLAT_TOP=mulberry_ez FLAT_TOP_NETLIST=$(TOP_FINAL_V) FLAT_TOP_SPEF='$(TOP_SPEF)' \
           FLAT_BLOCK_NETLISTS='$(SLICE_FINAL_V)' FLAT_BLOCK_INSTANCES='$(SLICE_INSTANCES)' \
           FLAT_BLOCK_SPEF='$(SLICE_SPEF)' FLAT_SDC=constraints/mulberry_ez.sdc FLAT_MACRO_LIBS='$(SRAM_LIBS)' \
           FLAT_TYPICAL_ONLY_CELLS='fakeregfile_128x64 fakeram7_256x32' FLAT_MODES='func shift' \
           FLAT_CORNERS='SS TT FF' STA_THREADS=$(CHECKS_THREADS) FLOW_HOME=$(FLOW_HOME) \
           INSERTION_LIMIT_PS=$(INSERTION_LIMIT_PS) SKEW_LIMIT_PS=$(SKEW_LIMIT_PS)

check-clock-tree:
	$(FLAT_ENV) $(CHECKS_RUN) checks/flat_sta.sh checks/clock_tree.tcl check-clock-tree $(CHECKS_BUILD)/clock_tree

check-flat-timing:
	$(FLAT_ENV) $(CHECKS_RUN) checks/flat_sta.sh checks/flat_timing.tcl check-flat-timing $(CHECKS_BUILD)/flat_timing

# SLVT SHARE
# Fails on tests/cases/checks/slvt/fast_logic.v, two SLVT cells of three (checks-bad-inputs).
check-slvt:
	python3 checks/slvt_share.py --top mulberry_ez --netlist $(TOP_FINAL_V) --netlist $(SLICE_FINAL_V) \
	  --limit $(SLVT_LIMIT_PCT)

# CHANNELS
# Fails on tests/cases/checks/channels/crowded.tcl, a placed stand-in with a 16 um channel, a
# NAND2 in the other channel and one slice at MY (checks-bad-inputs).
check-channels:
	CHANNELS_DB=$(CHANNELS_DB) CHANNEL_LIMIT_UM=$(CHANNEL_LIMIT_UM) SLICE_MASTER=mulberry_slice \
	  $(CHECKS_RUN) openroad -no_init -no_splash -threads $(CHECKS_THREADS) -exit checks/channels.tcl

# BAD INPUTS
# Each check runs once on its bad case and must print its FAIL line. The good stand-ins run
# alongside, so that a check that fails on everything is seen too.
CASES := tests/cases/checks
GCD   := $(CHECKS_BUILD)/gcd/results/asap7/gcd/base
EXPECT_FAIL = if $(1) > $(2) 2>&1; then cat $(2); echo "a bad input passed"; exit 1; fi; cat $(2); grep -q '^FAIL' $(2)
STANDIN_ENV = FLAT_TOP=standin_top FLAT_TOP_NETLIST=$(CASES)/flat/standin_top.v FLAT_TOP_SPEF=$(CASES)/flat/standin_top.spef \
              FLAT_BLOCK_NETLISTS=$(GCD)/6_final.v FLAT_BLOCK_INSTANCES='u_slice_0 u_slice_1' \
              FLAT_BLOCK_SPEF=$(GCD)/6_final.spef FLAT_SDC=$(CASES)/flat/standin.sdc FLAT_MACRO_LIBS= \
              FLAT_TYPICAL_ONLY_CELLS= STA_THREADS=$(CHECKS_THREADS) FLOW_HOME=$(FLOW_HOME) \
              INSERTION_LIMIT_PS=$(INSERTION_LIMIT_PS) SKEW_LIMIT_PS=$(SKEW_LIMIT_PS)

# A clock gate with two scan flops behind it and one beside it, for the shift-mode cases.
GATED_ENV = FLAT_TOP=gated_top FLAT_TOP_NETLIST=$(CASES)/shift/gated_top.v FLAT_TOP_SPEF=$(CASES)/shift/gated_top.spef \
            FLAT_MACRO_LIBS= FLAT_TYPICAL_ONLY_CELLS= FLAT_CORNERS=SS STA_THREADS=$(CHECKS_THREADS) FLOW_HOME=$(FLOW_HOME) \
            INSERTION_LIMIT_PS=$(INSERTION_LIMIT_PS) SKEW_LIMIT_PS=$(SKEW_LIMIT_PS)

# The signed-off slice alone in shift, with its SDC and with the held-port SDC that the shift fix
# replaced: the flat timing check must pass on the first and fail on the second.
SLICE_SHIFT_ENV = FLAT_TOP=mulberry_slice FLAT_TOP_NETLIST=$(SLICE_FINAL_V) FLAT_TOP_SPEF='$(SLICE_SPEF)' \
                  FLAT_MACRO_LIBS='$(filter-out %fakeram_256x128.lib,$(SRAM_LIBS))' FLAT_TYPICAL_ONLY_CELLS= \
                  FLAT_MODES=shift FLAT_CORNERS='SS FF' STA_THREADS=$(CHECKS_THREADS) FLOW_HOME=$(FLOW_HOME)

.PHONY: check-slice-shift-held-port
check-slice-shift-held-port:
	mkdir -p $(CHECKS_BUILD)/cases
	$(SLICE_SHIFT_ENV) FLAT_SDC=constraints/mulberry_slice.sdc $(CHECKS_RUN) checks/flat_sta.sh checks/flat_timing.tcl \
	  check-flat-timing $(CHECKS_BUILD)/slice_shift
	$(call EXPECT_FAIL,$(SLICE_SHIFT_ENV) FLAT_SDC=$(CASES)/shift/mulberry_slice_held_port.sdc $(CHECKS_RUN) checks/flat_sta.sh \
	  checks/flat_timing.tcl check-flat-timing $(CHECKS_BUILD)/slice_shift_held_port,$(CHECKS_BUILD)/cases/slice_shift_held_port.log)

# The flat checks need a routed design with SPEF. The stock gcd design of the flow serves,
# built in the build folder and never committed.
checks-standin-gcd: $(GCD)/6_final.spef
$(GCD)/6_final.spef:
	mkdir -p $(CHECKS_BUILD)
	$(CHECKS_RUN) $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=designs/asap7/gcd/config.mk \
	  WORK_HOME=$(CURDIR)/$(CHECKS_BUILD)/gcd NUM_CORES=$(CHECKS_THREADS) > $(CHECKS_BUILD)/gcd.log 2>&1

checks-bad-inputs: $(GCD)/6_final.spef
	mkdir -p $(CHECKS_BUILD)/cases
	checks/reset_x.sh $(CHECKS_BUILD)/cases/reset_x_good $(RESET_X_RTL)
	$(call EXPECT_FAIL,checks/reset_x.sh $(CHECKS_BUILD)/cases/reset_x_bad \
	  $(filter-out rtl/common/mulberry_reset_sync.sv,$(RESET_X_RTL)) $(CASES)/reset_x/mulberry_reset_sync.sv,$(CHECKS_BUILD)/cases/reset_x.log)
	python3 checks/scan_shift.py --name check-scan-case --top scan_pair --netlist $(CASES)/scan/top.v \
	  --netlist $(CASES)/scan/stitched.v --set scan_en=1 --set test_mode=1 --set rst_n=1 --output $(CHECKS_BUILD)/cases/scan_top
	python3 checks/scan_shift.py --name check-scan-case --top scan_case --netlist $(CASES)/scan/stitched.v \
	  --chains $(CASES)/scan/chains.txt --set scan_en=1 --set test_mode=1 --set rst_n=1 --output $(CHECKS_BUILD)/cases/scan_good
	$(call EXPECT_FAIL,python3 checks/scan_shift.py --name check-scan-case --top scan_case --netlist $(CASES)/scan/broken.v \
	  --set scan_en=1 --set test_mode=1 --set rst_n=1 --output $(CHECKS_BUILD)/cases/scan_bad,$(CHECKS_BUILD)/cases/scan.log)
	$(STANDIN_ENV) checks/flat_sta.sh checks/clock_tree.tcl check-clock-tree $(CHECKS_BUILD)/cases/clock_good
	$(call EXPECT_FAIL,$(STANDIN_ENV) FLAT_TOP_SPEF=$(CASES)/flat/slow_branch.spef FLAT_MODES=func FLAT_CORNERS=SS \
	  checks/flat_sta.sh checks/clock_tree.tcl check-clock-tree $(CHECKS_BUILD)/cases/clock_bad,$(CHECKS_BUILD)/cases/clock.log)
	$(STANDIN_ENV) checks/flat_sta.sh checks/flat_timing.tcl check-flat-timing $(CHECKS_BUILD)/cases/timing_good
	$(call EXPECT_FAIL,$(STANDIN_ENV) FLAT_TOP_SPEF=$(CASES)/flat/slow_branch.spef FLAT_MODES=func FLAT_CORNERS=SS \
	  checks/flat_sta.sh checks/flat_timing.tcl check-flat-timing $(CHECKS_BUILD)/cases/timing_bad,$(CHECKS_BUILD)/cases/timing.log)
	$(GATED_ENV) FLAT_SDC=$(CASES)/shift/gated.sdc checks/flat_sta.sh checks/clock_tree.tcl check-clock-tree \
	  $(CHECKS_BUILD)/cases/clock_gated_good
	$(call EXPECT_FAIL,$(GATED_ENV) FLAT_SDC=$(CASES)/shift/gated_port_held.sdc FLAT_MODES=shift \
	  checks/flat_sta.sh checks/clock_tree.tcl check-clock-tree $(CHECKS_BUILD)/cases/clock_gated_bad,$(CHECKS_BUILD)/cases/clock_gated.log)
	$(GATED_ENV) FLAT_SDC=$(CASES)/shift/gated.sdc checks/flat_sta.sh checks/flat_timing.tcl check-flat-timing \
	  $(CHECKS_BUILD)/cases/timing_gated_good
	$(call EXPECT_FAIL,$(GATED_ENV) FLAT_SDC=$(CASES)/shift/gated_port_held.sdc FLAT_MODES=shift \
	  checks/flat_sta.sh checks/flat_timing.tcl check-flat-timing $(CHECKS_BUILD)/cases/timing_gated_bad,$(CHECKS_BUILD)/cases/timing_gated.log)
	python3 checks/slvt_share.py --top scan_pair --netlist $(CASES)/scan/top.v --netlist $(CASES)/scan/stitched.v
	$(call EXPECT_FAIL,python3 checks/slvt_share.py --top slvt_case --netlist $(CASES)/slvt/fast_logic.v,$(CHECKS_BUILD)/cases/slvt.log)
	for layout in plain crowded; do \
	  CASE_FILE=$(CASES)/channels/$$layout.tcl CASE_DB=$(CHECKS_BUILD)/cases/$$layout.odb FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -no_splash -exit $(CASES)/channels/make_case.tcl > $(CHECKS_BUILD)/cases/$$layout.make.log 2>&1 || exit 1; \
	done
	CHANNELS_DB=$(CHECKS_BUILD)/cases/plain.odb CHANNEL_LIMIT_UM=$(CHANNEL_LIMIT_UM) SLICE_MASTER=mulberry_slice \
	  openroad -no_init -no_splash -exit checks/channels.tcl
	$(call EXPECT_FAIL,CHANNELS_DB=$(CHECKS_BUILD)/cases/crowded.odb CHANNEL_LIMIT_UM=$(CHANNEL_LIMIT_UM) SLICE_MASTER=mulberry_slice \
	  openroad -no_init -no_splash -exit checks/channels.tcl,$(CHECKS_BUILD)/cases/channels.log)
	@echo "PASS checks-bad-inputs: every check failed on its bad input and passed its good case"
