include = "signoff/mulberry_ez.limits.toml"
design = "designs/mulberry_ez_final.json"
patience = 3

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/final/src/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco/final/src/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco/final/src/models/fakeram_256x128.sv"]

# A design holds twelve runs at most, so the other base runs and a second seed of the random stencil
# run count here, for coverage and mutants only.
[[extra_bench]]
top = "mulberry_tb"
files = [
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
