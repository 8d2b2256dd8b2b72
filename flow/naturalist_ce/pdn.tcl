# Top level power grid

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine and margins
# The M9 straps are the supply pins, where the bumps land. The cells' rails rise on M5 to the M8 straps, with M6 and M7 only as via
# landings. M8 and M9 form the mesh under the bumps, with a VDD strap of M9
# and of M8 through every VDD bump and the VSS straps halfway between.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 4.65 -pitch 12.5 -offset $::env(TOP_M8_OFFSET)
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 4.65 -pitch 12.5 -offset $::env(TOP_M9_OFFSET)
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# Space the cuts of the stacked vias, because pdngen's default arrays break
# the via spacing rules of V6 and above.
# At most four rows of cuts: the whole crossing's array gave M6 pads 1.5 um
# tall, over the deck's 0.64 um width limit (M6.W.2); the top's ECO
# narrows the routed layout's vias the same way.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 4
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Slices
# Each slice has its supply pins on M6 straps, which run east to west like
# M8, so they join the M9 straps above them through stacked vias.
define_pdn_grid -name slice -macro -cells ce_slice -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
# At most four columns of cuts, for the same limit on M7 (M7.W.2).
add_pdn_connect -grid slice -layers {M6 M9} -cut_pitch {0.114 0.114} -max_columns 4
