# Power grid: rails on M1 and M2, vertical M5 straps, horizontal M6 straps as
# the supply pins. The M6 pitch of 5.76 um is a whole number of M4 and M6
# tracks, so the top can place u_part1 a whole number of pitches above
# u_part0 on its pin grid and both pairs meet the same M8 straps; mirroring in
# x leaves the horizontal straps in place.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.592 -pitch 5.76 -offset 1.341
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Staging macros: their M4 rails meet the M5 straps that cross them
define_pdn_grid -name staging -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
  -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid staging -layers {M4 M5}
