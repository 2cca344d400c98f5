# RESET REGISTERS
# The band copies of the reset and the slice reset registers all load the same value, and
# synthesis merges equal registers, so one register in the west band gated the ports of every
# edge (run T8). Each is split to single bits and kept, so that it is placed by its own loads.
simplemap mulberry_ez/w:reset_north mulberry_ez/w:reset_south %u mulberry_ez/w:reset_east %u \
  mulberry_ez/w:reset_west %u %ci1 mulberry_ez/t:\$dff %i
simplemap mulberry_ez/w:slice_rst_n %ci1 mulberry_ez/t:\$dff %i

select -assert-count 8 mulberry_ez/w:reset_north mulberry_ez/w:reset_south %u mulberry_ez/w:reset_east %u \
  mulberry_ez/w:reset_west %u mulberry_ez/w:slice_rst_n %u %ci1 mulberry_ez/t:\$_DFF_P_ %i
setattr -set keep 1 mulberry_ez/w:reset_north mulberry_ez/w:reset_south %u mulberry_ez/w:reset_east %u \
  mulberry_ez/w:reset_west %u mulberry_ez/w:slice_rst_n %u %ci1 mulberry_ez/t:\$_DFF_P_ %i
