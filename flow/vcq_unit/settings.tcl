# floorplan
set core_margin 2.16
# At the plan's 45 um, global routing overflowed 4,844 times, almost all in a strip at x = 800 to 850 um inside
# the merge, at the east end of the AXI pins, where every horizontal layer was full. 63 um gives 40% more
# horizontal tracks and routed with no overflow.
set spine_height 63.0
set channel_max 10.0
set partition_halo 2.0
set partition_pdn_halo_south 0.5
set tap_distance 25

# Partition origins sit on a 1.728 um grid, the least common multiple of the site width and the M3, M5 and M7
# track pitches, so that the partitions' pins fall on the top's tracks.
set partition_grid 1.728

# pins on the south edge, each sub-stream under its partition and these groups at mid-edge, west to east
set pin_layer M5
set pin_pitch 0.096
set pin_slack 1.25
set pin_groups {
  west {clk_core clk_noc jtag_tck clk_test rst_core_n rst_noc_n jtag_trst_n}
  axi  {axi_*}
  east {jtag_tms jtag_tdi jtag_tdo test_mode scan_en scan_in[*] scan_out[*]}
}

set signal_layers M2-M7
set clock_layers M4-M7

# power grid
set rail_width 0.018
set m5_strap {-width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set m7_strap {-width 0.544 -spacing 2.656 -pitch 12.8 -offset 1.6}
set m8_strap {-width 1.6 -spacing 2.4 -pitch 8.0 -offset 1.2}
set m9_strap {-width 1.6 -spacing 2.4 -pitch 8.0 -offset 1.2}

# The straps over the partitions land on their feed pins, which the views put at the partition's feed sites.
set feed_layer M7
set feed_width 0.544

# bumps in a checkerboard, each landing as a 16 um square pad on the M9 straps below it
set bump_pitch 50.0
set bump_pad 16.0
set bump_step 2.0

# placement
# The merge, the crossing FIFOs and the AXI ports sit together at mid-edge. At a density of 0.60 they were packed
# into 200 um of the spine, whose global route then overflowed 20,733 times on M2 and M4, so they are spread
# over more of the spine, which holds little else.
set place_density 0.30
set place_pad 1
