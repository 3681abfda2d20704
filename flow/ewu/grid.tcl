# Unit supply grid, sourced by the floorplan

# Rails on M1 and M2, M5 and M6 straps for the cells between the macros, and
# M7 to M9 above. The tiles' M5 straps join the M6 straps that cross them, and
# the SRAMs' M4 rails join M5 straps laid over them.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0

# M8 and M9 carry no signals, so their straps are as wide as the kit allows
# (2 um) at the wide-metal spacing of 1 um and a pitch of 7.2 um. At 1.6 um
# every 21.6 um, the M9 path from a bump to the east sum banks alone took
# 19 of the unit's 28 mV. signoff/bumps.py puts the IR feed points on these
# M9 straps, so a change here needs the power file generated again.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 7.2 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 7.2 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays between M6 and M7 and between M8 and M9 break the
# deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name tiles -macro -cells ewu_tile -voltage_domains CORE
add_pdn_stripe -grid tiles -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid tiles -layers {M5 M6}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# M5 over the SRAMs at half the core pitch and 0.216 um wide, three pairs
# across a sum bank where two narrow ones lost 3.4 mV between M6 and the
# bank's M4 rails.
define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeregfile_128x64} -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid srams -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
pdngen
