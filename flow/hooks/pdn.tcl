# Power grid

# connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid with block pins on M7, where the chip feeds it
define_pdn_grid -name core -voltage_domains CORE -pins M7

# rails on M1 and M2
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# straps on M5
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# Straps on M6 and M7 take about 15% of their tracks, which leaves room for signals and clock trunks.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 1.872 -pitch 4.32 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 3.456 -pitch 8.0 -offset 2.0

# connect the layers
# pdngen puts V6 cuts closer than the deck allows, so the M6 to M7 vias get an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM grid
# The SRAM supply pins run along M4, so M5 straps cross every macro and join them to the core grid.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}
