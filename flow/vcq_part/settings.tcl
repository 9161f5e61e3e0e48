# floorplan
set core_utilization 0.53
set core_aspect_ratio 1.2
set core_margin 1.08
set pin_channel_width 14.0
set sram_halo 2.0
set tap_distance 25

# sram row, west to east, with the pin channels between the pairs
set sram_row {
  u_tail0 R0
  u_page0 MY
  u_page1 R0
  u_tail1 MY
}

# signal pins on the south edge from west to east, the stream group centred
set pin_layer M5
set pin_groups {
  scan_west {test_mode scan_en scan_in[*]}
  bist      {bist_*}
  requests  {rq_*}
  stream    {rx_valid rx_hdr[*] clk rst_n rx_data[*] rx_credit}
  return    {rr_*}
  scan_east {scan_out[*]}
}
set centred_pin_group stream
set pin_corner_avoidance 2.0

set signal_layers M2-M6
set clock_layers M4-M6

# power grid
set rail_width 0.018
set m5_strap {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}

# feed straps on M7 at the top, which its power grid must place at these offsets from the partition's origin
set feed_layer M7
set feed_pitch 10.0
set feed_offset {VDD 2.5 VSS 7.5}

# scan: four chains on the one clock, scan_in[0] to scan_in[3]
set scan_chains {clk 4 0}
set scan_not_last {}

# placement
set place_density 0.62
set place_pad 1

# Clock buffers and clock gates switch every cycle and draw several times the current of the cells around them.
# Detailed placement keeps this many free sites on each side of them, so that they never abut one another (at the
# worst points of run P8 a leaf buffer abutted its split copy, and the gather gate its root buffer).
set clock_cell_pad 2
set clock_gate_masters {ICGx*}
