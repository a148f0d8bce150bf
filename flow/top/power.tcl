# Top power grid: rails in the strips, M7 straps onto the slices' M6 pins, M8 and M9 for power only

source $::env(TOP_CONFIG)
set out $::env(TOP_OUT)

source flow/top/read_cells.tcl
read_top_lefs
read_db $out/2_floorplan.odb

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid. The strips have no M5 or M6 straps, which would stand
# in the way of the pins and the east-west buses, so the rails climb
# straight to the M7 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -spacing $strap_m7_spacing \
  -pitch $strap_m7_pitch -offset $strap_m7_offset
add_pdn_stripe -grid core -layer M8 -width $strap_m8_width -spacing $strap_m8_spacing \
  -pitch $strap_m8_pitch -offset $strap_m8_offset
add_pdn_stripe -grid core -layer M9 -width $strap_m9_width -spacing $strap_m9_spacing \
  -pitch $strap_m9_pitch -offset $strap_m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Slices: M7 straps of their own, four times as dense as over the strips,
# land on their M6 supply straps and meet the M8 straps above. The cut
# pitch keeps the V6 cuts at the deck's spacing.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells opc_slice
add_pdn_stripe -grid slices -layer M7 -width $slice_m7_width -spacing $slice_m7_spacing \
  -pitch $slice_m7_pitch -offset $slice_m7_offset
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid slices -layers {M7 M8}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/3_power.odb
write_def $out/3_power.def
