include = "signoff/mulberry_slice.limits.toml"
design = "designs/mulberry_slice.json"

[files]
synth = "build/flow/results/asap7/slice/base/1_2_yosys.v"
odb = "build/flow/slice/final.odb"
gds = "build/flow/slice/final.gds"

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
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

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
names = ["test_mode", "quad_data[157]"]
reason = "the slice has no test-only logic and its clock gates take scan_en; the facing bit only selects stencil state, which the base revision does not have; both stay ports so that the outline and pins hold for the final revision"
