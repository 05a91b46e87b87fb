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

# Lanes: M7 straps of both rails every 2.7 um over each lane meet its M6
# pins. Each lane draws about 150 mW, so with the core's M7 pitch of 10.8 um
# the top dropped 5.2% on VDD and 6.3% on VSS (run mcr_band_6).
define_pdn_grid -name lanes -macro -cells mcr_lane -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 0.48 -pitch 2.7 -offset 0.3
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lanes -layers {M7 M8}

# Store macros: their M4 pins meet M5 straps every 1.35 um, tied up to M8
# through their own M6 and M7. The first and last M5 straps stand about
# 1 um inside the macro edges, clear of the pins at either edge.
define_pdn_grid -name store -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid store -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 1.0
add_pdn_stripe -grid store -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid store -layer M7 -width 0.544 -spacing 0.48 -pitch 2.7 -offset 0.3
add_pdn_connect -grid store -layers {M4 M5}
add_pdn_connect -grid store -layers {M5 M6}
add_pdn_connect -grid store -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid store -layers {M7 M8}
