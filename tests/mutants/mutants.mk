# MUTANT TESTS
# Each target applies one surviving mutant to a copy of the sources and passes when the bench fails on it.
MUTANT_RUN := tests/mutants/run_mutant.sh

.PHONY: mutant-tests mutant-window-limit mutant-window-limit-final mutant-output-entry mutant-output-entry-final \
        mutant-pipeline-reader

mutant-tests: mutant-window-limit mutant-window-limit-final mutant-output-entry mutant-output-entry-final \
              mutant-pipeline-reader

mutant-window-limit:
	$(MUTANT_RUN) tests/mutants/window_limit.patch mulberry_ez latency

mutant-window-limit-final:
	$(MUTANT_RUN) tests/mutants/window_limit.patch mulberry_ez_final latency

mutant-output-entry:
	$(MUTANT_RUN) tests/mutants/output_entry_bit.patch mulberry_slice latency

mutant-output-entry-final:
	$(MUTANT_RUN) tests/mutants/output_entry_bit.patch mulberry_slice_final latency

mutant-pipeline-reader:
	$(MUTANT_RUN) tests/mutants/pipeline_reader.patch mulberry_ez_final latency

# MUTANT PROOFS
# The lane's writer term is proved to change no RAM write, forward or visible quad, in each lane of both revisions.
# The bad task takes a mutant that writes uncovered samples and must fail.
LANE_WRITER := build/formal/lane_writer

.PHONY: mutant-proofs proof-lane-writer proof-lane-writer-bad proof-request-staged proof-request-staged-bad

mutant-proofs: proof-lane-writer proof-lane-writer-bad proof-request-staged proof-request-staged-bad

$(LANE_WRITER)/base/mulberry_slice_lane_mutant.sv: rtl/slice/mulberry_slice_lane.sv tests/mutants/lane_writer.patch
	rm -rf $(@D) && mkdir -p $(@D)/copy/rtl/slice
	cp rtl/slice/mulberry_slice_lane.sv $(@D)/copy/rtl/slice/
	patch -p1 -s -d $(@D)/copy < tests/mutants/lane_writer.patch
	sed 's/^module mulberry_slice_lane (/module mulberry_slice_lane_mutant (/' $(@D)/copy/rtl/slice/mulberry_slice_lane.sv > $@

$(LANE_WRITER)/final/mulberry_slice_lane_mutant.sv: $(FINAL_PATCHED) tests/mutants/lane_writer_final.patch
	rm -rf $(@D) && mkdir -p $(@D)/copy/rtl/slice
	cp $(FINAL_SRC)/rtl/slice/mulberry_slice_lane.sv $(@D)/copy/rtl/slice/
	patch -p1 -s -d $(@D)/copy < tests/mutants/lane_writer_final.patch
	sed 's/^module mulberry_slice_lane (/module mulberry_slice_lane_mutant (/' $(@D)/copy/rtl/slice/mulberry_slice_lane.sv > $@

$(LANE_WRITER)/bad/mulberry_slice_lane_mutant.sv: rtl/slice/mulberry_slice_lane.sv tests/cases/formal/lane_covered.patch
	rm -rf $(@D) && mkdir -p $(@D)/copy/rtl/slice
	cp rtl/slice/mulberry_slice_lane.sv $(@D)/copy/rtl/slice/
	patch -p1 -s -d $(@D)/copy < tests/cases/formal/lane_covered.patch
	sed 's/^module mulberry_slice_lane (/module mulberry_slice_lane_mutant (/' $(@D)/copy/rtl/slice/mulberry_slice_lane.sv > $@

proof-lane-writer: $(LANE_WRITER)/base/mulberry_slice_lane_mutant.sv $(LANE_WRITER)/final/mulberry_slice_lane_mutant.sv
	sby -f -d $(LANE_WRITER)/run_base tests/formal/lane_writer.sby base
	sby -f -d $(LANE_WRITER)/run_final tests/formal/lane_writer.sby final

proof-lane-writer-bad: $(LANE_WRITER)/bad/mulberry_slice_lane_mutant.sv
	@if sby -f -d $(LANE_WRITER)/run_bad tests/formal/lane_writer.sby bad; then \
	  echo "FAIL proof-lane-writer-bad: the proof passed on a mutant that writes uncovered samples"; exit 1; \
	fi
	@grep -q 'DONE (FAIL' $(LANE_WRITER)/run_bad/logfile.txt
	@echo "PASS proof-lane-writer-bad: the proof fails on a mutant that writes uncovered samples"

# The tile port's request registers are proved to hold the values that a load in every cycle would give them
# whenever tile_req_valid is high, in both revisions. The bad task drops the rule that the engine ends only a store
# that it has taken, and must fail.
REQUEST_STAGED := build/formal/request_staged

proof-request-staged: $(FINAL_PATCHED)
	sby -f -d $(REQUEST_STAGED)/run_base tests/formal/request_staged.sby base
	sby -f -d $(REQUEST_STAGED)/run_final tests/formal/request_staged.sby final

proof-request-staged-bad:
	@if sby -f -d $(REQUEST_STAGED)/run_bad tests/formal/request_staged.sby bad; then \
	  echo "FAIL proof-request-staged-bad: the proof passed with the engine free to end any store"; exit 1; \
	fi
	@grep -q 'DONE (FAIL' $(REQUEST_STAGED)/run_bad/logfile.txt
	@echo "PASS proof-request-staged-bad: the proof fails with the engine free to end any store"
