source [file join [file dirname [info script]] common.tcl]

read_db $::env(INPUT_DB)

# rows around macros
# the 1 um side halo leaves 5 um of rows in each 7 um pin channel. The 2.16 um halo above
# and below clears the strips between the north macros and the core edge, which are too
# low for useful rows.
set halo_x 1.0
set halo_y 2.16

# taps stand 25 um apart in each row, staggered between rows, and each row segment
# beside a macro ends in a tap cell on both sides, so no cell is more than 30 um from a
# tap of either well.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

write_db $::env(OUTPUT_DB)
