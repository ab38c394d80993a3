source [file join [file dirname [info script]] open.tcl]

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# the met5 straps run west to east across the SRAMs and are the block's supply pins, fed at both ends
define_pdn_grid -name core -voltage_domains CORE -pins met5 -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch -offset $met5_offset -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM rings
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo $macro_grid_halo -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUT).odb
