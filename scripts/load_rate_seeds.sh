#!/bin/bash
# The bench's load_rate run over many seeds (runs/r28_tile_engine_staging.rst).
#
# The bench draws its L2 read latencies from its seed, and sign-off runs load_rate with seed 1
# only. This builds the bench of one source tree with Verilator and runs load_rate with seeds
# FIRST to LAST, eight at a time. A source tree holds rtl/, model/, tb/ and models/, as
# build/eco/tile/src and build/eco/tile/final_src do; DEFINES are passed to Verilator (the final
# revision's tree needs +define+MULBERRY_FINAL).
#
# LOAD_RATE_TEST names another test of the bench that prints load_rate's round lines instead
# (load_turnaround_drawn).
#
# Usage: scripts/load_rate_seeds.sh SRC OUT FIRST LAST [DEFINE...]
# Writes OUT/seed_N.log for each seed and OUT/summary.txt: per seed the rounds run, the rounds
# that missed and the smallest margin from visible quad to bound. Fails when the bench does not
# build, a seed's run has no BENCH PASS or BENCH FAIL line or no round, or any seed misses.
set -euo pipefail

src=${1:?usage: load_rate_seeds.sh SRC OUT FIRST LAST [DEFINE...]}
out=${2:?usage: load_rate_seeds.sh SRC OUT FIRST LAST [DEFINE...]}
first=${3:?usage: load_rate_seeds.sh SRC OUT FIRST LAST [DEFINE...]}
last=${4:?usage: load_rate_seeds.sh SRC OUT FIRST LAST [DEFINE...]}
shift 4
test=${LOAD_RATE_TEST:-load_rate}
defines=()
for define in "$@"; do defines+=("-D$define"); done

src=$(readlink -f "$src")
rm -rf "$out"
mkdir -p "$out"
out=$(readlink -f "$out")

# A behavioural model of the kit's clock gate for this simulation only: latch open while the
# clock is low, enable or test enable.
cat > "$out/icg_model.sv" <<'EOF'
module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic open_q;
  always_latch if (!CLK) open_q = ENA | SE;
  assign GCLK = CLK & open_q;
endmodule
EOF

cd "$src"
files="$out/icg_model.sv models/fakeram7_256x32.sv models/fakeram_256x128.sv models/fakeregfile_128x64.sv
       rtl/mulberry_pkg.sv $(ls rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv) model/mulberry_model.sv
       tb/mulberry_tb_pkg.sv tb/mulberry_tb_l2.sv tb/mulberry_tb_quad_source.sv tb/mulberry_tb_shader.sv
       tb/mulberry_tb_ring.sv tb/mulberry_tb_port_rules.sv tb/mulberry_tb.sv"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= "${defines[@]}" --Mdir "$out/obj" --cc --main --exe --prefix Vbench \
  --top-module mulberry_tb -o bench --x-initial unique --x-assign unique -Irtl -Itb -Imodel $files \
  > "$out/build.log" 2>&1 || { echo "bench did not build: $out/build.log"; exit 1; }
make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$out/compile.log" 2>&1 \
  || { echo "bench did not compile: $out/compile.log"; exit 1; }

cd "$out"
for seed in $(seq "$first" "$last"); do
  ./obj/bench +verilator+seed+1 +test="$test" +seed="$seed" +period_ns=1.176 > "seed_$seed.log" 2>&1 || true &
  while (( $(jobs -r | wc -l) >= 8 )); do sleep 1; done
done
wait

python3 - "$first" "$last" <<'EOF'
import re, sys
first, last = int(sys.argv[1]), int(sys.argv[2])
bad = 0
lines = ["seed rounds missed smallest_margin verdict"]
for seed in range(first, last + 1):
    text = open(f"seed_{seed}.log").read()
    verdicts = re.findall(r"^BENCH (PASS|FAIL)", text, re.M)
    margins = []
    missed = 0
    for line in text.splitlines():
        if not line.startswith("load rate,"):
            continue
        pairs = re.findall(r"visible (\d+), bound (\d+)", line)
        if not pairs:
            print(f"seed {seed}: round without figures: {line}")
            sys.exit(1)
        margin = min(int(b) - int(v) for v, b in pairs)
        margins.append(margin)
        missed += margin < 0
    if not verdicts or not margins:
        print(f"seed {seed}: no verdict or no round in seed_{seed}.log")
        sys.exit(1)
    verdict = verdicts[0]
    if verdict != "PASS" or missed:
        bad += 1
    lines.append(f"{seed} {len(margins)} {missed} {min(margins)} {verdict}")
lines.append(f"{last - first + 1 - bad} of {last - first + 1} seeds pass")
open("summary.txt", "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if bad else 0)
EOF
