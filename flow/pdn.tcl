# Power grid

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails, M5 and M6 straps, mesh on M7 to M9
# M8 and M9 carry power only, and the block's supply pins are on M9. Their
# straps are at the 2.0 um maximum width of the layers, a VDD and a VSS strap
# every 10.8 um, so that the bumps' current spreads before it reaches M7.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 2.7

# Vias between the layers
# The V6, V7 and V8 cut pitches keep the arrays within the kit's spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs: the core's M5 straps cross their M4 supply pins
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram_256x128} \
  -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

# Register files: denser M5 straps and M7 straps, because both clocks run every cycle
# Each draws about 12 mA in 8.36 um of width, less than a core M7 pitch, so the
# M7 straps over it take the current from the M6 straps straight up to M8.
define_pdn_grid -name regfile -macro -cells fakeregfile_64x64 \
  -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.54
add_pdn_stripe -grid regfile -layer M7 -width 0.544 -spacing 0.544 -pitch 2.7 -offset 0.54
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}
add_pdn_connect -grid regfile -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid regfile -layers {M7 M8} -cut_pitch {0.078 0.078}
