# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The block draws about 200 mW at TT, 2.6 W/mm2, and 163 mW of it in the 19 macros. The chip grid
# feeds it every 50 um along the M9 straps, and 2% of 0.7 V leaves 14 mV from those points to any pin.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails, and a stack down to them every 5.4 um of each net. With a stack every 2.7 um the routed design
# had 99 data pins over 90 ps of transition, the worst at 143 ps, against one at this pitch.
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# M6 and M7 share their tracks with signals
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.0

# M8 and M9 carry supply only, and at 0.4 ohm a square they carry most of the current sideways, so
# they are filled: straps at the deck's widest (2.0 um) with the 1.0 um gap that such wide metal needs.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0

# The platform's wide power vias put two or four long cuts in a crossing, and every cut has the same
# resistance, whatever its length. Arrays of small cuts at the deck's cut spacing have four times as
# many. V6 and V7 want 45 nm between cuts and V8 more than pdngen's default, hence their pitches.
set wide_vias {.*widePWR.*}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch {0.058 0.066} -dont_use_vias $wide_vias
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078 -dont_use_vias $wide_vias
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# banks: the core's M5 straps cross each bank six times a net and land on its M4 rails
define_pdn_grid -name banks -macro -cells {fakeram7_64x256} -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid banks -layers {M4 M5} -cut_pitch 0.058

# The register files and the handler table are 8.36 um wide and draw 12 and 7 mA, two to five times
# the density of a bank, so their rails get their own dense straps up to M8. One signal track is left
# between M5 straps, and M6 keeps most of its tracks for the wires that cross this column.
define_pdn_grid -name narrow_macros -macro -cells {fakeregfile_128x64 fakeram7_256x32} \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid narrow_macros -layer M5 -width 0.216 -spacing 0.168 -pitch 0.768 -offset 0.3
add_pdn_stripe -grid narrow_macros -layer M6 -width 0.288 -spacing 0.792 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid narrow_macros -layer M7 -width 0.288 -spacing 0.252 -pitch 1.08 -offset 0.3
add_pdn_connect -grid narrow_macros -layers {M4 M5} -cut_pitch 0.058 -dont_use_vias $wide_vias
add_pdn_connect -grid narrow_macros -layers {M5 M6} -cut_pitch {0.058 0.066} -dont_use_vias $wide_vias
add_pdn_connect -grid narrow_macros -layers {M6 M7} -cut_pitch 0.078 -dont_use_vias $wide_vias
add_pdn_connect -grid narrow_macros -layers {M7 M8} -cut_pitch 0.078
