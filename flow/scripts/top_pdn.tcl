source [file dirname [info script]]/open.tcl
open_design $::env(DESIGN_DIR)/floorplan.odb

# The platform gives M8 and M9 no resistance, which stops the drop analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 and straps on M5 and M6 in the bands and channels, as in the slice. M7
# straps cross the slices every 5.4 um and land on their M6 supply pins. M8 and M9 carry no
# signals and form the mesh under the bumps. Sign-off draws each slice's whole current at one
# point near its middle, and in run T3 that point read 23.4 mV with 1.6 um straps every 10 um
# on M8 and M9, against 2.3 mV on average. Straps of 1.9 um every 5 um, under the deck's 2 um
# limit, brought it to about 14 mV in a drop analysis of T3's placed top.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 pairs start 1.5 um in, so that none runs along the east slices' east edge. At an offset
# of 0.3 um one pair stood 24 nm from that edge in the mouth of the horizontal channel, and the
# M4 pads of its via stacks left 9 router markers at slice 3's corner (run T5).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.9 -spacing 0.6 -pitch 5.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.9 -spacing 0.6 -pitch 5.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches keep the V6 and V8 arrays at the deck's spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SLICE GRID
# The rows stop 1.08 um from a slice, and a halo as wide cut the M5 straps short of the
# outermost rails, so the top rail of the horizontal channel (y 194.13) was fed only from its
# ends, 26.4 mV in run T3. Above and below a slice the halo is 0.9 um.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells mulberry_slice -orient R0 \
  -halo {1.08 0.9 1.08 0.9}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.078 0.078}

# STAGING SRAM GRID
define_pdn_grid -name staging -voltage_domains CORE -macro -cells fakeram_256x128 -orient R0 \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid staging -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_design pdn
