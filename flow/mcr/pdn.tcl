# Top power grid

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell rails and the M5 and M6 mesh of the spine and channel
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 joins the lanes' M6 pins. M8 and M9 carry the bump currents, with each
# rail's bumps 50 um apart and the straps under their 16 um pads. They carry
# no signal, so they are filled with straps of the layers' widest width
# (2 um) on a 6.25 um pitch. With one 1.6 um strap of each rail every 12.5 um
# the top dropped 11.9% (run mcr_route_4).
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 2.8
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 2.8

# vias
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The default V6 array stands its cuts closer than the deck allows, and the
# same holds for V8, so both get an explicit cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# lanes: their M6 pins meet the M7 straps
define_pdn_grid -name lanes -macro -cells mcr_lane -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# store macros: their M4 pins meet the M5 straps
define_pdn_grid -name store -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid store -layers {M4 M5}
