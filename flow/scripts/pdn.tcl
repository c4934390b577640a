source [file join [file dirname [info script]] common.tcl]

read_db $::env(INPUT_DB)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# core grid
# rails on M1 and M2 follow the rows. Straps rise through M5, M6 and M7 to a mesh on M8 and
# M9, and the M9 straps are the block's supply pins. The pitches were set by static drop:
# M6, the layer that gathers the M5 straps, is the one that most needs to be dense.
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 5.4

# the kit's rules want wider cut spacing above M6 than pdngen's default via arrays give.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macro grids
# the macros' supply pins are M4 rows across their width. M5 straps over each macro take
# them up to the core's M6 straps, and stay 2 um clear of the pin edge.
define_pdn_grid -name regfiles -voltage_domains Core -macro \
  -cells fakeregfile_64x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 1.2 -offset 2.0 \
  -number_of_straps 4
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}

define_pdn_grid -name patch_table -voltage_domains Core -macro \
  -cells fakeram7_64x256 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid patch_table -layer M5 -width 0.12 -spacing 0.072 -pitch 1.2 -offset 2.0
add_pdn_connect -grid patch_table -layers {M4 M5}
add_pdn_connect -grid patch_table -layers {M5 M6}

pdngen
check_supply -floorplanning

write_db $::env(OUTPUT_DB)
