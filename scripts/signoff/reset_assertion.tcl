set check reset_assertion

# The max delays on the reset ports bound each reset's assertion from its pin. The reset synchronizers clear
# asynchronously, and STA takes a clear arc through to the synchronizer's output only with these arcs enabled.
# The NoC side's commit of R beats and B responses rests on the whole assertion path, through the synchronizer
# to every flop that the reset clears, staying inside the bound. The functional constraints enable the arcs, so
# that the setup check of every corner, sign-off's among them, times that path; this check fails where they
# don't, and names the worst path from each reset pin and whether it reaches the commit registers.
result [expr {[info exists ::sta_preset_clear_arcs_enabled] && $::sta_preset_clear_arcs_enabled}] clear_arcs \
  "asynchronous clear arcs [expr {[info exists ::sta_preset_clear_arcs_enabled] && $::sta_preset_clear_arcs_enabled ? {enabled} : {left untimed}}] by the constraints"

# rst_noc_n must reach past its synchronizers to the commit registers of R and B. rst_core_n's bound ends at its
# synchronizers, whose clear arcs the constraints disable, so nothing past them may be timed from it.
foreach {port past commits} {rst_core_n 0 {} rst_noc_n 1 {*r_commit* *b_held$*}} {
  # paths that end at a clocked check or port; the others stop where case analysis holds a mux (test mode)
  set ends {}
  foreach end [find_timing_paths -from [get_ports $port] -path_delay max -sort_by_slack \
                 -group_path_count 1000000 -endpoint_path_count 1] {
    if {[get_property $end endpoint_clock] ni {"" NULL}} {
      lappend ends $end
    }
  }
  set names [lmap end $ends {get_full_name [get_property $end endpoint]}]
  set beyond [llength [lsearch -all -inline -regexp -not $names {_sync\.stage\[[01]\]}]]
  set missing {}
  foreach pattern $commits {
    if {[llength [lsearch -all -inline $names "u_axi_*$pattern"]] == 0} {
      lappend missing $pattern
    }
  }
  if {[llength $ends] == 0} {
    result 0 $port "no path from the port is timed"
    continue
  }
  set worst [lindex $ends 0]
  set slack [get_property $worst slack]
  set reach [expr {$past ? $beyond > 0 : $beyond == 0}]
  result [expr {$slack >= 0 && $reach && [llength $missing] == 0}] $port \
    [format "worst slack %.1f ps to %s, %d endpoints, %d past the synchronizers%s" $slack \
       [get_full_name [get_property $worst endpoint]] [llength $ends] $beyond \
       [expr {[llength $missing] ? ", none at [join $missing {, }]" : ""}]]
}
