# The third ECO pass reads sign-off's extraction of the second one's routed database. It moves clock pins for the
# setup misses that are left (unit_eco_skew.tcl), then repairs as the second pass does. On U18 the second pass
# had read its own resized paths as repaired (u_bist.hold into u_merge.ar_select at -0.7 ps) and sign-off read
# the routed result at -50.1 ps, since a resized driver's net is timed without parasitics; a clock pin's buffer
# leaves every data net's extracted wires in place.
source [file join [file dirname [info script]] eco2_settings.tcl]
set eco_clock_balance 1
set eco_clock_balance_script unit_eco_skew.tcl

# endpoints under this slack at ss, in ps, are looked at
set eco_skew_threshold 0
# a moved register is to meet setup by this much, and keep its hold checks by this much; register-to-register
# slack in the ECO's session equalled sign-off's on U18 (u_merge.ar_select[1]/SI: 47.9 ps at SS, 19.2 ps at FF)
set eco_skew_setup_margin 10
set eco_skew_hold_margin 5
# one stage of a chain in front of a clock pin: what it gains on setup at ss (early derate), and what it costs at
# ss and ff (late derate), from sign-off's reports of U18 (the balance chains' BUFx4_ASAP7_75t_R: 33.5 ps at SS,
# 15.4 ps at FF)
set eco_skew_stage_cell BUFx4_ASAP7_75t_R
set eco_skew_stage_gain 32
set eco_skew_stage_slow 35
set eco_skew_stage_fast 17
set eco_skew_max_stages 3
# registers on one leaf share a chain only this close to its first one, in um (Manhattan)
set eco_skew_group_radius 5
# hold at a scan input that a chain may leave to the hold repair, at ss
set eco_skew_scan_debt 60
# a launching register may move this many buffers up its tree
set eco_skew_launch_levels 2
# delay cells behind inputs whose misses lie in mode shift (unit_eco_skew.tcl, part D): the TAP's reset removal
# needs about 120 ps at SS, 2 stages give about 165 ps; the TAP's scan input about 19 ps
set eco_skew_port_delay_cell HB4xp67_ASAP7_75t_R
set eco_skew_port_delays {jtag_trst_n 2 scan_in[35] 1}
# the func constraints' output budgets (clock, ps outside, ports), counted from the mean arrival at ss
set eco_skew_output_budgets {clk_noc 360 axi_* clk_core 578 ss*_credit}

# The hold cells stay where the earlier passes put them. Moved beside their registers again in U18's second
# pass, 1,782 of them were legalized and their nets routed again (4,719 nets in all).
set hold_cells_at_registers 0

# Part E (unit_eco_detour.tcl): a run of buffers and inverters on a miss's path is cut short where its wire is
# this much longer than the straight way, in um; the new inverter where the run inverts, and its delay at SS as
# counted against the delay removed, in ps
set eco_detour_min_saving 40
set eco_detour_inverter INVx3_ASAP7_75t_SL
set eco_detour_inverter_delay 20

# Part G (unit_eco_skew.tcl): a load on a net of up to this many loads gets its own buffer where its slew
set eco_slew_max_loads 2
# and is within this percentage of the limit (U19's in-session reads: 324.1, 317.5 and 315.6 ps)
set eco_slew_several_margin 3
