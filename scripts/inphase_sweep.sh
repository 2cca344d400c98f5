#!/bin/bash
# In-phase throughput against lane buffer depth and match order (runs/r18_inphase_depth.rst).
#
# Each variant is a copy of rtl/, tb/ and model/ in OUT/VARIANT with two possible edits: the lane
# buffer depth (LANE_ENTRIES in rtl/mulberry_pkg.sv) and, for the "rotated" order, a match search
# that starts past the last winner in every cycle instead of keeping it. The project's RTL is not
# changed. For each variant the workload run is built with Verilator and run with +verbose, and
# its in-phase lines are kept; with SYNTH=1 the top of each depth is also synthesized with the
# flow's settings and its cell count kept.
#
# Usage: scripts/inphase_sweep.sh OUT [SYNTH]
# Writes OUT/summary.txt. Fails when an edit does not apply, a bench does not build or end in
# BENCH PASS, or a synthesis gives no cell count.
set -euo pipefail

out=${1:?usage: inphase_sweep.sh OUT [SYNTH]}
synth=${2:-0}
root=$(pwd)
flow_home=${FLOW_HOME:?FLOW_HOME is not set}
mkdir -p "$out"
out=$(readlink -f "$out")
depths="8 12 16 24 32"
orders="kept rotated"

make_variant() {   # DIR DEPTH ORDER
  local dir=$1 depth=$2 order=$3
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r rtl tb model models "$dir"/
  sed -i "s/localparam int LANE_ENTRIES    = 8;/localparam int LANE_ENTRIES    = $depth;/" "$dir/rtl/mulberry_pkg.sv"
  grep -q "localparam int LANE_ENTRIES    = $depth;" "$dir/rtl/mulberry_pkg.sv" || { echo "depth edit failed in $dir"; return 1; }
  if [ "$order" = rotated ]; then
    python3 - "$dir/rtl/top/mulberry_distributor.sv" <<'EOF'
import sys
path = sys.argv[1]
text = open(path).read()
kept = """      if (&hold_count) later_choices <= chosen_onward << 1;
      else if (chosen_match != 24'd0) later_choices <= chosen_onward;"""
if kept not in text:
    sys.exit("match order edit failed in " + path)
open(path, "w").write(text.replace(kept, "      if (chosen_match != 24'd0) later_choices <= chosen_onward << 1;"))
EOF
  fi
  # A behavioural model of the kit's clock gate for this simulation only: latch open while the
  # clock is low, enable or test enable.
  cat > "$dir/icg_model.sv" <<'EOF'
module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic open_q;
  always_latch if (!CLK) open_q = ENA | SE;
  assign GCLK = CLK & open_q;
endmodule
EOF
}

run_bench() {      # DIR
  local dir=$1
  (
    cd "$dir"
    files="icg_model.sv models/fakeram7_256x32.sv models/fakeram_256x128.sv models/fakeregfile_128x64.sv rtl/mulberry_pkg.sv
           $(ls rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv) model/mulberry_model.sv tb/mulberry_tb_pkg.sv tb/mulberry_tb_l2.sv
           tb/mulberry_tb_quad_source.sv tb/mulberry_tb_shader.sv tb/mulberry_tb_ring.sv tb/mulberry_tb_port_rules.sv
           tb/mulberry_tb.sv"
    verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
      -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir obj --cc --main --exe --prefix Vbench --top-module mulberry_tb -o bench \
      --x-initial unique --x-assign unique -Irtl -Itb -Imodel $files > build.log 2>&1
    make -s -C obj -f Vbench.mk -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1 > compile.log 2>&1
    ./obj/bench +verilator+seed+1 +test=workload +verbose +period_ns=1.176 > run.log 2>&1 || true
    # Verilator prints its own report after the bench's last line.
    grep -q '^BENCH PASS$' run.log && ! grep -q 'BENCH FAIL' run.log || { echo "bench did not pass in $dir"; exit 1; }
    grep -q '^FIGURE inphase_samples_per_clock ' run.log || { echo "no in-phase figure in $dir"; exit 1; }
  )
}

run_synth() {      # DIR
  local dir=$1
  (
    cd "$dir"
    cp -r "$root/flow" "$root/constraints" .
    mkdir -p views
    cp "$root/build/flow/slice/views/mulberry_slice.lef" "$root/build/flow/slice/views/mulberry_slice_slow.lib" views/
    make --no-print-directory -f "$flow_home/Makefile" WORK_HOME="$PWD/build" NUM_CORES=1 \
      DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' DESIGN_CONFIG="$PWD/flow/top/config.mk" \
      SLICE_VIEWS="$PWD/views" SYNTH_SLANG_ARGS=--unroll-limit=200000 synth > synth.log 2>&1
    awk '/=== mulberry_ez ===/ {found = 1} found && / cells$/ {print $1; exit}' \
      build/reports/asap7/top/base/synth_stat.txt > cells.txt
    [ -s cells.txt ] || { echo "no cell count in $dir"; exit 1; }
  )
}

# At most JOBS variants at a time (default 4), each bench compiling on two threads. A variant
# that fails leaves a FAILED file beside the summary.
jobs=${JOBS:-4}
rm -f "$out"/FAILED_*
throttle() {
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do sleep 2; done
}
for depth in $depths; do
  for order in $orders; do
    make_variant "$out/${order}_$depth" "$depth" "$order"
    throttle
    { run_bench "$out/${order}_$depth" || touch "$out/FAILED_${order}_$depth"; } &
  done
  if [ "$synth" = 1 ]; then
    make_variant "$out/synth_$depth" "$depth" kept
    throttle
    { run_synth "$out/synth_$depth" || touch "$out/FAILED_synth_$depth"; } &
  fi
done
wait
if ls "$out"/FAILED_* > /dev/null 2>&1; then
  echo "inphase sweep: failed: $(cd "$out" && ls FAILED_* | sed 's/FAILED_//' | tr '\n' ' ')"
  exit 1
fi

{
  echo "# generated by scripts/inphase_sweep.sh: lowest in-phase rate, samples per clock"
  printf "%-8s %-7s %8s %8s %8s %8s %10s\n" order entries "runs<=4" "runs 8" "runs 16" all "top cells"
  for depth in $depths; do
    for order in $orders; do
      log="$out/${order}_$depth/run.log"
      low() { grep -E "^in-phase run ($1) " "$log" | awk '{print $(NF-3)}' | sort -g | head -n 1; }
      cells=-
      [ "$synth" = 1 ] && [ "$order" = kept ] && cells=$(cat "$out/synth_$depth/cells.txt")
      printf "%-8s %-7s %8s %8s %8s %8s %10s\n" "$order" "$depth" "$(low '1|2|3|4')" "$(low 8)" "$(low 16)" \
        "$(grep 'FIGURE inphase_samples_per_clock' "$log" | awk '{print $3}')" "$cells"
    done
  done
} > "$out/summary.txt"
cat "$out/summary.txt"
