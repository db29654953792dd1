# Power grid

flow_connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

proc strap {layer settings} {
    add_pdn_stripe -layer $layer -width [dict get $settings width] -spacing [dict get $settings spacing] \
        -pitch [dict get $settings pitch] -offset [dict get $settings offset]
}

# Core grid
# M8 and M9 carry power only, and the block's supply pins lie on M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -layer M2 -width $pdn_rail_width -followpins
strap M5 $pdn_m5
strap M6 $pdn_m6
strap M7 $pdn_m7
strap M8 $pdn_m8
strap M9 $pdn_m9
add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M5}
add_pdn_connect -layers {M5 M6}
add_pdn_connect -layers {M6 M7} -cut_pitch $pdn_cut_pitch_m6_m7
add_pdn_connect -layers {M7 M8}
add_pdn_connect -layers {M8 M9} -cut_pitch $pdn_cut_pitch_m8_m9

# Macro grids
# The core's M5 straps run over the macros, whose supply pins are M4
# stripes. Each macro only needs vias from those stripes up to the straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo [list $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

flow_check_supply $reports 1
