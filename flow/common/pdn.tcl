add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails on M1 and M2 under every row, straps on M5 and M6
define_pdn_grid -name core -pins $pin_layer_power
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width(M5) -spacing 0.072 -pitch $strap_pitch(M5) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $strap_width(M6) -spacing 0.096 -pitch $strap_pitch(M6) -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins run on M4 under the M5 straps
define_pdn_grid -name sram -macro -cells $sram_master -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
