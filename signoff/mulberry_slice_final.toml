include = "signoff/mulberry_slice.limits.toml"
design = "designs/mulberry_slice_final.json"

[files]
synth = "build/flow/results/asap7/slice/final/1_2_yosys.v"
odb = "build/flow/final/slice/final.odb"
gds = "build/flow/final/slice/final.gds"

# Macro places have no key here, so eco/final/check_macros.tcl holds every SRAM to its base place.
[frozen]
start = "build/flow/slice/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the final revision is an ECO on the signed-off base slice, which the top places four times, so its ports, pin shapes, pin order and outline stay the base's"

# Port budgets across the slice boundary: the top takes 45% of the period from its register to
# the slice pin, so each slice port sees 0.45 of the period outside. scan_out is defined only
# while scan_en is high and is not sampled in func, so there the scan ports take 10% of the period.
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["quad_*", "vis_*", "tile_*", "ring_*", "core_rst_n", "slice_index*"]
modes = ["func"]
input_ns = [0.0, 0.529]
output_ns = [0.0, 0.529]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.118]
output_ns = [0.0, 0.118]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/final/src/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco/final/src/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco/final/src/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/mulberry_slice.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/mulberry_slice.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched on the placed database"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no test-only logic and its clock gates take scan_en; test_mode stays a port so that the pins match the top's"

# A design holds twelve runs at most, so the other base runs and a second seed of the random stencil
# run count here, for coverage and mutants only.
[[extra_bench]]
top = "mulberry_tb"
files = [
  "build/eco/final/src/rtl/top/*.sv",
  "build/eco/final/src/model/mulberry_model.sv",
  "build/eco/final/src/tb/mulberry_tb_pkg.sv",
  "build/eco/final/src/tb/mulberry_tb_l2.sv",
  "build/eco/final/src/tb/mulberry_tb_quad_source.sv",
  "build/eco/final/src/tb/mulberry_tb_shader.sv",
  "build/eco/final/src/tb/mulberry_tb_ring.sv",
  "build/eco/final/src/tb/mulberry_tb_port_rules.sv",
  "build/eco/final/src/tb/mulberry_tb.sv",
]
defines = ["MULBERRY_FINAL"]
timescale = "1ns/1ps"
plusargs = [
  "+test=barrier",
  "+test=ring_reset",
  "+test=stalls",
  "+test=random +seed=7",
  "+test=random +seed=2",
  "+test=stencil_random +seed=2",
]
