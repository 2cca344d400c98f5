include = "signoff/mulberry_ez.limits.toml"
design = "designs/mulberry_ez_tile.json"
patience = 3

[vars]
start_top = "build/flow/top/final.odb"

[files]
synth = "build/flow/results/asap7/top/tile/1_2_yosys.v"
odb = "build/flow/tile/top/final.odb"
gds = "build/flow/tile/top/final.gds"

# files.synth is the top synthesized again with the tile engine's change (eco/tile_engine). Macro
# places have no key here, so eco/final/check_macros.tcl holds every slice and staging SRAM to its
# place in the start database.
[frozen]
start = "$start_top"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the tile engine's change is an ECO on the signed-off base top, whose outline and pins the chip's floorplan holds"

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
lef = "build/flow/slice/views/mulberry_slice.lef"
gds = "build/flow/slice/final.gds"
lib = { slow = "build/flow/slice/views/mulberry_slice_slow.lib", typical = "build/flow/slice/views/mulberry_slice_typical.lib", fast = "build/flow/slice/views/mulberry_slice_fast.lib" }
report = "build/signoff/mulberry_slice/report.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/tile/src/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco/tile/src/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco/tile/src/models/fakeram_256x128.sv"]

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

# Feed points are the bump pads, 16 um square at 50 um per rail in a checkerboard, on the M9
# straps that each pad covers. The list is written by scripts/bump_sources.py (defaults) from the strap
# width, spacing and pitch of flow/scripts/top_pdn.tcl.
[power]
sources.VDD = [
  ["M9", 18.58, 10.6], ["M9", 18.58, 16.6], ["M9", 18.58, 22.6], ["M9", 23.58, 10.6], ["M9", 23.58, 16.6],
  ["M9", 23.58, 22.6], ["M9", 28.58, 10.6], ["M9", 28.58, 16.6], ["M9", 28.58, 22.6], ["M9", 18.58, 60.6],
  ["M9", 18.58, 66.6], ["M9", 18.58, 72.6], ["M9", 23.58, 60.6], ["M9", 23.58, 66.6], ["M9", 23.58, 72.6],
  ["M9", 28.58, 60.6], ["M9", 28.58, 66.6], ["M9", 28.58, 72.6], ["M9", 18.58, 110.6], ["M9", 18.58, 116.6],
  ["M9", 18.58, 122.6], ["M9", 23.58, 110.6], ["M9", 23.58, 116.6], ["M9", 23.58, 122.6], ["M9", 28.58, 110.6],
  ["M9", 28.58, 116.6], ["M9", 28.58, 122.6], ["M9", 18.58, 160.6], ["M9", 18.58, 166.6], ["M9", 18.58, 172.6],
  ["M9", 23.58, 160.6], ["M9", 23.58, 166.6], ["M9", 23.58, 172.6], ["M9", 28.58, 160.6], ["M9", 28.58, 166.6],
  ["M9", 28.58, 172.6], ["M9", 18.58, 210.6], ["M9", 18.58, 216.6], ["M9", 18.58, 222.6], ["M9", 23.58, 210.6],
  ["M9", 23.58, 216.6], ["M9", 23.58, 222.6], ["M9", 28.58, 210.6], ["M9", 28.58, 216.6], ["M9", 28.58, 222.6],
  ["M9", 18.58, 260.6], ["M9", 18.58, 266.6], ["M9", 18.58, 272.6], ["M9", 23.58, 260.6], ["M9", 23.58, 266.6],
  ["M9", 23.58, 272.6], ["M9", 28.58, 260.6], ["M9", 28.58, 266.6], ["M9", 28.58, 272.6], ["M9", 18.58, 310.6],
  ["M9", 18.58, 316.6], ["M9", 18.58, 322.6], ["M9", 23.58, 310.6], ["M9", 23.58, 316.6], ["M9", 23.58, 322.6],
  ["M9", 28.58, 310.6], ["M9", 28.58, 316.6], ["M9", 28.58, 322.6], ["M9", 18.58, 360.6], ["M9", 18.58, 366.6],
  ["M9", 18.58, 372.6], ["M9", 23.58, 360.6], ["M9", 23.58, 366.6], ["M9", 23.58, 372.6], ["M9", 28.58, 360.6],
  ["M9", 28.58, 366.6], ["M9", 28.58, 372.6], ["M9", 68.58, 10.6], ["M9", 68.58, 16.6], ["M9", 68.58, 22.6],
  ["M9", 73.58, 10.6], ["M9", 73.58, 16.6], ["M9", 73.58, 22.6], ["M9", 78.58, 10.6], ["M9", 78.58, 16.6],
  ["M9", 78.58, 22.6], ["M9", 68.58, 60.6], ["M9", 68.58, 66.6], ["M9", 68.58, 72.6], ["M9", 73.58, 60.6],
  ["M9", 73.58, 66.6], ["M9", 73.58, 72.6], ["M9", 78.58, 60.6], ["M9", 78.58, 66.6], ["M9", 78.58, 72.6],
  ["M9", 68.58, 110.6], ["M9", 68.58, 116.6], ["M9", 68.58, 122.6], ["M9", 73.58, 110.6], ["M9", 73.58, 116.6],
  ["M9", 73.58, 122.6], ["M9", 78.58, 110.6], ["M9", 78.58, 116.6], ["M9", 78.58, 122.6], ["M9", 68.58, 160.6],
  ["M9", 68.58, 166.6], ["M9", 68.58, 172.6], ["M9", 73.58, 160.6], ["M9", 73.58, 166.6], ["M9", 73.58, 172.6],
  ["M9", 78.58, 160.6], ["M9", 78.58, 166.6], ["M9", 78.58, 172.6], ["M9", 68.58, 210.6], ["M9", 68.58, 216.6],
  ["M9", 68.58, 222.6], ["M9", 73.58, 210.6], ["M9", 73.58, 216.6], ["M9", 73.58, 222.6], ["M9", 78.58, 210.6],
  ["M9", 78.58, 216.6], ["M9", 78.58, 222.6], ["M9", 68.58, 260.6], ["M9", 68.58, 266.6], ["M9", 68.58, 272.6],
  ["M9", 73.58, 260.6], ["M9", 73.58, 266.6], ["M9", 73.58, 272.6], ["M9", 78.58, 260.6], ["M9", 78.58, 266.6],
  ["M9", 78.58, 272.6], ["M9", 68.58, 310.6], ["M9", 68.58, 316.6], ["M9", 68.58, 322.6], ["M9", 73.58, 310.6],
  ["M9", 73.58, 316.6], ["M9", 73.58, 322.6], ["M9", 78.58, 310.6], ["M9", 78.58, 316.6], ["M9", 78.58, 322.6],
  ["M9", 68.58, 360.6], ["M9", 68.58, 366.6], ["M9", 68.58, 372.6], ["M9", 73.58, 360.6], ["M9", 73.58, 366.6],
  ["M9", 73.58, 372.6], ["M9", 78.58, 360.6], ["M9", 78.58, 366.6], ["M9", 78.58, 372.6], ["M9", 118.58, 10.6],
  ["M9", 118.58, 16.6], ["M9", 118.58, 22.6], ["M9", 123.58, 10.6], ["M9", 123.58, 16.6], ["M9", 123.58, 22.6],
  ["M9", 128.58, 10.6], ["M9", 128.58, 16.6], ["M9", 128.58, 22.6], ["M9", 118.58, 60.6], ["M9", 118.58, 66.6],
  ["M9", 118.58, 72.6], ["M9", 123.58, 60.6], ["M9", 123.58, 66.6], ["M9", 123.58, 72.6], ["M9", 128.58, 60.6],
  ["M9", 128.58, 66.6], ["M9", 128.58, 72.6], ["M9", 118.58, 110.6], ["M9", 118.58, 116.6], ["M9", 118.58, 122.6],
  ["M9", 123.58, 110.6], ["M9", 123.58, 116.6], ["M9", 123.58, 122.6], ["M9", 128.58, 110.6], ["M9", 128.58, 116.6],
  ["M9", 128.58, 122.6], ["M9", 118.58, 160.6], ["M9", 118.58, 166.6], ["M9", 118.58, 172.6], ["M9", 123.58, 160.6],
  ["M9", 123.58, 166.6], ["M9", 123.58, 172.6], ["M9", 128.58, 160.6], ["M9", 128.58, 166.6], ["M9", 128.58, 172.6],
  ["M9", 118.58, 210.6], ["M9", 118.58, 216.6], ["M9", 118.58, 222.6], ["M9", 123.58, 210.6], ["M9", 123.58, 216.6],
  ["M9", 123.58, 222.6], ["M9", 128.58, 210.6], ["M9", 128.58, 216.6], ["M9", 128.58, 222.6], ["M9", 118.58, 260.6],
  ["M9", 118.58, 266.6], ["M9", 118.58, 272.6], ["M9", 123.58, 260.6], ["M9", 123.58, 266.6], ["M9", 123.58, 272.6],
  ["M9", 128.58, 260.6], ["M9", 128.58, 266.6], ["M9", 128.58, 272.6], ["M9", 118.58, 310.6], ["M9", 118.58, 316.6],
  ["M9", 118.58, 322.6], ["M9", 123.58, 310.6], ["M9", 123.58, 316.6], ["M9", 123.58, 322.6], ["M9", 128.58, 310.6],
  ["M9", 128.58, 316.6], ["M9", 128.58, 322.6], ["M9", 118.58, 360.6], ["M9", 118.58, 366.6], ["M9", 118.58, 372.6],
  ["M9", 123.58, 360.6], ["M9", 123.58, 366.6], ["M9", 123.58, 372.6], ["M9", 128.58, 360.6], ["M9", 128.58, 366.6],
  ["M9", 128.58, 372.6], ["M9", 168.58, 10.6], ["M9", 168.58, 16.6], ["M9", 168.58, 22.6], ["M9", 173.58, 10.6],
  ["M9", 173.58, 16.6], ["M9", 173.58, 22.6], ["M9", 178.58, 10.6], ["M9", 178.58, 16.6], ["M9", 178.58, 22.6],
  ["M9", 168.58, 60.6], ["M9", 168.58, 66.6], ["M9", 168.58, 72.6], ["M9", 173.58, 60.6], ["M9", 173.58, 66.6],
  ["M9", 173.58, 72.6], ["M9", 178.58, 60.6], ["M9", 178.58, 66.6], ["M9", 178.58, 72.6], ["M9", 168.58, 110.6],
  ["M9", 168.58, 116.6], ["M9", 168.58, 122.6], ["M9", 173.58, 110.6], ["M9", 173.58, 116.6], ["M9", 173.58, 122.6],
  ["M9", 178.58, 110.6], ["M9", 178.58, 116.6], ["M9", 178.58, 122.6], ["M9", 168.58, 160.6], ["M9", 168.58, 166.6],
  ["M9", 168.58, 172.6], ["M9", 173.58, 160.6], ["M9", 173.58, 166.6], ["M9", 173.58, 172.6], ["M9", 178.58, 160.6],
  ["M9", 178.58, 166.6], ["M9", 178.58, 172.6], ["M9", 168.58, 210.6], ["M9", 168.58, 216.6], ["M9", 168.58, 222.6],
  ["M9", 173.58, 210.6], ["M9", 173.58, 216.6], ["M9", 173.58, 222.6], ["M9", 178.58, 210.6], ["M9", 178.58, 216.6],
  ["M9", 178.58, 222.6], ["M9", 168.58, 260.6], ["M9", 168.58, 266.6], ["M9", 168.58, 272.6], ["M9", 173.58, 260.6],
  ["M9", 173.58, 266.6], ["M9", 173.58, 272.6], ["M9", 178.58, 260.6], ["M9", 178.58, 266.6], ["M9", 178.58, 272.6],
  ["M9", 168.58, 310.6], ["M9", 168.58, 316.6], ["M9", 168.58, 322.6], ["M9", 173.58, 310.6], ["M9", 173.58, 316.6],
  ["M9", 173.58, 322.6], ["M9", 178.58, 310.6], ["M9", 178.58, 316.6], ["M9", 178.58, 322.6], ["M9", 168.58, 360.6],
  ["M9", 168.58, 366.6], ["M9", 168.58, 372.6], ["M9", 173.58, 360.6], ["M9", 173.58, 366.6], ["M9", 173.58, 372.6],
  ["M9", 178.58, 360.6], ["M9", 178.58, 366.6], ["M9", 178.58, 372.6], ["M9", 218.58, 10.6], ["M9", 218.58, 16.6],
  ["M9", 218.58, 22.6], ["M9", 223.58, 10.6], ["M9", 223.58, 16.6], ["M9", 223.58, 22.6], ["M9", 228.58, 10.6],
  ["M9", 228.58, 16.6], ["M9", 228.58, 22.6], ["M9", 218.58, 60.6], ["M9", 218.58, 66.6], ["M9", 218.58, 72.6],
  ["M9", 223.58, 60.6], ["M9", 223.58, 66.6], ["M9", 223.58, 72.6], ["M9", 228.58, 60.6], ["M9", 228.58, 66.6],
  ["M9", 228.58, 72.6], ["M9", 218.58, 110.6], ["M9", 218.58, 116.6], ["M9", 218.58, 122.6], ["M9", 223.58, 110.6],
  ["M9", 223.58, 116.6], ["M9", 223.58, 122.6], ["M9", 228.58, 110.6], ["M9", 228.58, 116.6], ["M9", 228.58, 122.6],
  ["M9", 218.58, 160.6], ["M9", 218.58, 166.6], ["M9", 218.58, 172.6], ["M9", 223.58, 160.6], ["M9", 223.58, 166.6],
  ["M9", 223.58, 172.6], ["M9", 228.58, 160.6], ["M9", 228.58, 166.6], ["M9", 228.58, 172.6], ["M9", 218.58, 210.6],
  ["M9", 218.58, 216.6], ["M9", 218.58, 222.6], ["M9", 223.58, 210.6], ["M9", 223.58, 216.6], ["M9", 223.58, 222.6],
  ["M9", 228.58, 210.6], ["M9", 228.58, 216.6], ["M9", 228.58, 222.6], ["M9", 218.58, 260.6], ["M9", 218.58, 266.6],
  ["M9", 218.58, 272.6], ["M9", 223.58, 260.6], ["M9", 223.58, 266.6], ["M9", 223.58, 272.6], ["M9", 228.58, 260.6],
  ["M9", 228.58, 266.6], ["M9", 228.58, 272.6], ["M9", 218.58, 310.6], ["M9", 218.58, 316.6], ["M9", 218.58, 322.6],
  ["M9", 223.58, 310.6], ["M9", 223.58, 316.6], ["M9", 223.58, 322.6], ["M9", 228.58, 310.6], ["M9", 228.58, 316.6],
  ["M9", 228.58, 322.6], ["M9", 218.58, 360.6], ["M9", 218.58, 366.6], ["M9", 218.58, 372.6], ["M9", 223.58, 360.6],
  ["M9", 223.58, 366.6], ["M9", 223.58, 372.6], ["M9", 228.58, 360.6], ["M9", 228.58, 366.6], ["M9", 228.58, 372.6]
]
sources.VSS = [
  ["M9", 46.08, 35.6], ["M9", 46.08, 41.6], ["M9", 46.08, 47.6], ["M9", 51.08, 35.6], ["M9", 51.08, 41.6],
  ["M9", 51.08, 47.6], ["M9", 56.08, 35.6], ["M9", 56.08, 41.6], ["M9", 56.08, 47.6], ["M9", 46.08, 85.6],
  ["M9", 46.08, 91.6], ["M9", 46.08, 97.6], ["M9", 51.08, 85.6], ["M9", 51.08, 91.6], ["M9", 51.08, 97.6],
  ["M9", 56.08, 85.6], ["M9", 56.08, 91.6], ["M9", 56.08, 97.6], ["M9", 46.08, 135.6], ["M9", 46.08, 141.6],
  ["M9", 46.08, 147.6], ["M9", 51.08, 135.6], ["M9", 51.08, 141.6], ["M9", 51.08, 147.6], ["M9", 56.08, 135.6],
  ["M9", 56.08, 141.6], ["M9", 56.08, 147.6], ["M9", 46.08, 185.6], ["M9", 46.08, 191.6], ["M9", 46.08, 197.6],
  ["M9", 51.08, 185.6], ["M9", 51.08, 191.6], ["M9", 51.08, 197.6], ["M9", 56.08, 185.6], ["M9", 56.08, 191.6],
  ["M9", 56.08, 197.6], ["M9", 46.08, 235.6], ["M9", 46.08, 241.6], ["M9", 46.08, 247.6], ["M9", 51.08, 235.6],
  ["M9", 51.08, 241.6], ["M9", 51.08, 247.6], ["M9", 56.08, 235.6], ["M9", 56.08, 241.6], ["M9", 56.08, 247.6],
  ["M9", 46.08, 285.6], ["M9", 46.08, 291.6], ["M9", 46.08, 297.6], ["M9", 51.08, 285.6], ["M9", 51.08, 291.6],
  ["M9", 51.08, 297.6], ["M9", 56.08, 285.6], ["M9", 56.08, 291.6], ["M9", 56.08, 297.6], ["M9", 46.08, 335.6],
  ["M9", 46.08, 341.6], ["M9", 46.08, 347.6], ["M9", 51.08, 335.6], ["M9", 51.08, 341.6], ["M9", 51.08, 347.6],
  ["M9", 56.08, 335.6], ["M9", 56.08, 341.6], ["M9", 56.08, 347.6], ["M9", 96.08, 35.6], ["M9", 96.08, 41.6],
  ["M9", 96.08, 47.6], ["M9", 101.08, 35.6], ["M9", 101.08, 41.6], ["M9", 101.08, 47.6], ["M9", 106.08, 35.6],
  ["M9", 106.08, 41.6], ["M9", 106.08, 47.6], ["M9", 96.08, 85.6], ["M9", 96.08, 91.6], ["M9", 96.08, 97.6],
  ["M9", 101.08, 85.6], ["M9", 101.08, 91.6], ["M9", 101.08, 97.6], ["M9", 106.08, 85.6], ["M9", 106.08, 91.6],
  ["M9", 106.08, 97.6], ["M9", 96.08, 135.6], ["M9", 96.08, 141.6], ["M9", 96.08, 147.6], ["M9", 101.08, 135.6],
  ["M9", 101.08, 141.6], ["M9", 101.08, 147.6], ["M9", 106.08, 135.6], ["M9", 106.08, 141.6], ["M9", 106.08, 147.6],
  ["M9", 96.08, 185.6], ["M9", 96.08, 191.6], ["M9", 96.08, 197.6], ["M9", 101.08, 185.6], ["M9", 101.08, 191.6],
  ["M9", 101.08, 197.6], ["M9", 106.08, 185.6], ["M9", 106.08, 191.6], ["M9", 106.08, 197.6], ["M9", 96.08, 235.6],
  ["M9", 96.08, 241.6], ["M9", 96.08, 247.6], ["M9", 101.08, 235.6], ["M9", 101.08, 241.6], ["M9", 101.08, 247.6],
  ["M9", 106.08, 235.6], ["M9", 106.08, 241.6], ["M9", 106.08, 247.6], ["M9", 96.08, 285.6], ["M9", 96.08, 291.6],
  ["M9", 96.08, 297.6], ["M9", 101.08, 285.6], ["M9", 101.08, 291.6], ["M9", 101.08, 297.6], ["M9", 106.08, 285.6],
  ["M9", 106.08, 291.6], ["M9", 106.08, 297.6], ["M9", 96.08, 335.6], ["M9", 96.08, 341.6], ["M9", 96.08, 347.6],
  ["M9", 101.08, 335.6], ["M9", 101.08, 341.6], ["M9", 101.08, 347.6], ["M9", 106.08, 335.6], ["M9", 106.08, 341.6],
  ["M9", 106.08, 347.6], ["M9", 146.08, 35.6], ["M9", 146.08, 41.6], ["M9", 146.08, 47.6], ["M9", 151.08, 35.6],
  ["M9", 151.08, 41.6], ["M9", 151.08, 47.6], ["M9", 156.08, 35.6], ["M9", 156.08, 41.6], ["M9", 156.08, 47.6],
  ["M9", 146.08, 85.6], ["M9", 146.08, 91.6], ["M9", 146.08, 97.6], ["M9", 151.08, 85.6], ["M9", 151.08, 91.6],
  ["M9", 151.08, 97.6], ["M9", 156.08, 85.6], ["M9", 156.08, 91.6], ["M9", 156.08, 97.6], ["M9", 146.08, 135.6],
  ["M9", 146.08, 141.6], ["M9", 146.08, 147.6], ["M9", 151.08, 135.6], ["M9", 151.08, 141.6], ["M9", 151.08, 147.6],
  ["M9", 156.08, 135.6], ["M9", 156.08, 141.6], ["M9", 156.08, 147.6], ["M9", 146.08, 185.6], ["M9", 146.08, 191.6],
  ["M9", 146.08, 197.6], ["M9", 151.08, 185.6], ["M9", 151.08, 191.6], ["M9", 151.08, 197.6], ["M9", 156.08, 185.6],
  ["M9", 156.08, 191.6], ["M9", 156.08, 197.6], ["M9", 146.08, 235.6], ["M9", 146.08, 241.6], ["M9", 146.08, 247.6],
  ["M9", 151.08, 235.6], ["M9", 151.08, 241.6], ["M9", 151.08, 247.6], ["M9", 156.08, 235.6], ["M9", 156.08, 241.6],
  ["M9", 156.08, 247.6], ["M9", 146.08, 285.6], ["M9", 146.08, 291.6], ["M9", 146.08, 297.6], ["M9", 151.08, 285.6],
  ["M9", 151.08, 291.6], ["M9", 151.08, 297.6], ["M9", 156.08, 285.6], ["M9", 156.08, 291.6], ["M9", 156.08, 297.6],
  ["M9", 146.08, 335.6], ["M9", 146.08, 341.6], ["M9", 146.08, 347.6], ["M9", 151.08, 335.6], ["M9", 151.08, 341.6],
  ["M9", 151.08, 347.6], ["M9", 156.08, 335.6], ["M9", 156.08, 341.6], ["M9", 156.08, 347.6], ["M9", 196.08, 35.6],
  ["M9", 196.08, 41.6], ["M9", 196.08, 47.6], ["M9", 201.08, 35.6], ["M9", 201.08, 41.6], ["M9", 201.08, 47.6],
  ["M9", 206.08, 35.6], ["M9", 206.08, 41.6], ["M9", 206.08, 47.6], ["M9", 196.08, 85.6], ["M9", 196.08, 91.6],
  ["M9", 196.08, 97.6], ["M9", 201.08, 85.6], ["M9", 201.08, 91.6], ["M9", 201.08, 97.6], ["M9", 206.08, 85.6],
  ["M9", 206.08, 91.6], ["M9", 206.08, 97.6], ["M9", 196.08, 135.6], ["M9", 196.08, 141.6], ["M9", 196.08, 147.6],
  ["M9", 201.08, 135.6], ["M9", 201.08, 141.6], ["M9", 201.08, 147.6], ["M9", 206.08, 135.6], ["M9", 206.08, 141.6],
  ["M9", 206.08, 147.6], ["M9", 196.08, 185.6], ["M9", 196.08, 191.6], ["M9", 196.08, 197.6], ["M9", 201.08, 185.6],
  ["M9", 201.08, 191.6], ["M9", 201.08, 197.6], ["M9", 206.08, 185.6], ["M9", 206.08, 191.6], ["M9", 206.08, 197.6],
  ["M9", 196.08, 235.6], ["M9", 196.08, 241.6], ["M9", 196.08, 247.6], ["M9", 201.08, 235.6], ["M9", 201.08, 241.6],
  ["M9", 201.08, 247.6], ["M9", 206.08, 235.6], ["M9", 206.08, 241.6], ["M9", 206.08, 247.6], ["M9", 196.08, 285.6],
  ["M9", 196.08, 291.6], ["M9", 196.08, 297.6], ["M9", 201.08, 285.6], ["M9", 201.08, 291.6], ["M9", 201.08, 297.6],
  ["M9", 206.08, 285.6], ["M9", 206.08, 291.6], ["M9", 206.08, 297.6], ["M9", 196.08, 335.6], ["M9", 196.08, 341.6],
  ["M9", 196.08, 347.6], ["M9", 201.08, 335.6], ["M9", 201.08, 341.6], ["M9", 201.08, 347.6], ["M9", 206.08, 335.6],
  ["M9", 206.08, 341.6], ["M9", 206.08, 347.6]
]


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

# A design holds twelve runs at most, so the second seed of the random run counts here, for coverage
# and mutants only.
[[extra_bench]]
top = "mulberry_tb"
files = [
  "build/eco/tile/src/model/mulberry_model.sv",
  "build/eco/tile/src/tb/mulberry_tb_pkg.sv",
  "build/eco/tile/src/tb/mulberry_tb_l2.sv",
  "build/eco/tile/src/tb/mulberry_tb_quad_source.sv",
  "build/eco/tile/src/tb/mulberry_tb_shader.sv",
  "build/eco/tile/src/tb/mulberry_tb_ring.sv",
  "build/eco/tile/src/tb/mulberry_tb_port_rules.sv",
  "build/eco/tile/src/tb/mulberry_tb.sv",
]
timescale = "1ns/1ps"
plusargs = [
  "+test=random +seed=2",
]
