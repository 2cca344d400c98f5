include = ["signoff/mulberry_ez.limits.toml", "eco/final/top_bumps.toml"]
design = "designs/mulberry_ez_final_tile.json"
patience = 3

[vars]
start_top = "build/flow/final/top/final.odb"

[files]
synth = "build/flow/results/asap7/top/tile/1_2_yosys.v"
odb = "build/flow/tile/final_top/final.odb"
gds = "build/flow/tile/final_top/final.gds"

# The changed top's RTL is the same in both revisions, so files.synth is the base top's with the
# tile engine's change. Macro places have no key here, so eco/final/check_macros.tcl holds every
# slice and staging SRAM to its place in the start database.
[frozen]
start = "$start_top"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the tile engine's change is an ECO on the signed-off final top, whose outline and pins the chip's floorplan holds"

# Drivers and loads of every port; the budgets are the specification's.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan chains: the ring chain shifts on ring_clk, the others on core_clk with 45% of the period
# outside. scan_out is defined only while scan_en is high and is not sampled in func, so there the
# scan ports take 10% of the period outside.
[[timing.port]]
name = ["scan_in[19]", "scan_out[19]"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.118]
output_ns = [0.0, 0.118]

[[timing.port]]
name = ["scan_in[19]", "scan_out[19]"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# In shift the functional ports keep their budgets, at the 10 ns period.
[[timing.port]]
name = ["quad_*"]
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["vis_*"]
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["l2_*"]
modes = ["shift"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

[[macro]]
name = "mulberry_slice"
lef = "build/flow/final/slice/views/mulberry_slice.lef"
gds = "build/flow/final/slice/final.gds"
lib = { slow = "build/flow/final/slice/views/mulberry_slice_slow.lib", typical = "build/flow/final/slice/views/mulberry_slice_typical.lib", fast = "build/flow/final/slice/views/mulberry_slice_fast.lib" }
report = "build/signoff/mulberry_slice_final/report.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/tile/final_src/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco/tile/final_src/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco/tile/final_src/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/mulberry_ez.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/mulberry_ez.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched on the placed database"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside reset pins, sampled by a two-stage synchronizer in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage*", "u_ring_reset_sync.stage*", "u_ring_bridge.core_freeze_q*", "u_ring_bridge.ring_freeze_q*"]
reason = "reset handshake of the ring FIFOs: each domain's reset and freeze flag reach the other domain through a two-stage mulberry_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.u_to_core.write_gray*", "u_ring_bridge.u_from_core.write_gray*",
        "u_ring_bridge.u_to_core.write_binary[2]", "u_ring_bridge.u_from_core.write_binary[3]"]
reason = "Gray-coded write pointers of the two ring FIFOs, synchronized in the reading domain; the Gray pointer's top bit equals the binary count's, and synthesis keeps the binary register for it (the ring-to-core FIFO's since run T3, the core-to-ring FIFO's in run T6)"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.u_to_core.g_entry*", "u_ring_bridge.u_from_core.g_entry*"]
reason = "FIFO words, selected only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "static"
from = ["ring_node"]
reason = "node number strap, tied at chip level and constant while the block runs"

# Four lanes in phase on runs of R quads per slice ask one slice for four quads a clock over R clocks.
# The throughput is stated for in-phase traffic of two lanes alternating between two slices, and the
# workload's patterns, which ask a slice for at most two quads a clock over at most two clocks, are held
# to 16 by the locked goal on bench_samples_per_clock. A pass of four-lane runs at 16 samples per clock
# holds at least 6R quads in the lane buffers whatever the match (runs/r18_inphase_depth.rst), so no
# finite buffer meets every R. This figure is computed and recorded with no bound, and the README lists
# it with its value and that bound.
[[goal]]
figure = "bench_inphase_samples_per_clock"

# A design holds twelve runs at most, so the other base runs and both seeds of the random stencil run
# count here, for coverage and mutants only.
[[extra_bench]]
top = "mulberry_tb"
files = [
  "build/eco/tile/final_src/model/mulberry_model.sv",
  "build/eco/tile/final_src/tb/mulberry_tb_pkg.sv",
  "build/eco/tile/final_src/tb/mulberry_tb_l2.sv",
  "build/eco/tile/final_src/tb/mulberry_tb_quad_source.sv",
  "build/eco/tile/final_src/tb/mulberry_tb_shader.sv",
  "build/eco/tile/final_src/tb/mulberry_tb_ring.sv",
  "build/eco/tile/final_src/tb/mulberry_tb_port_rules.sv",
  "build/eco/tile/final_src/tb/mulberry_tb.sv",
]
defines = ["MULBERRY_FINAL"]
timescale = "1ns/1ps"
plusargs = [
  "+test=barrier",
  "+test=ring_reset",
  "+test=stalls",
  "+test=random +seed=7",
  "+test=random +seed=2",
  "+test=stencil_random +seed=7",
  "+test=stencil_random +seed=2",
]
