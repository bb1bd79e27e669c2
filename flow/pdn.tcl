# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# met1 rails, met4 stripes up and down, met5 stripes across. The met5 stripes are the block's
# supply pins, and the chip feeds them at their west and east ends only.
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core_grid -layer met5 -width 3.2 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# SRAM GRID
# No met4 stripe crosses a macro. The core's met5 stripes run over every SRAM and drop onto its
# met4 ring (vccd1, vssd1).
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -halo {2.0 2.0 2.0 2.0} \
    -cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}
