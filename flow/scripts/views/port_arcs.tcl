# ============================================================================
# port_arcs.tcl
# Slack of each port arc, shared by both sides
# ============================================================================

# {port {side clock load}} of every port with a budget in the mode's SDC
proc port_clocks {sdc} {
  set clocks {}
  set loads {}
  set file [open $sdc]
  while {[gets $file line] >= 0} {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$} $line -> side clock port]} {
      dict set clocks $port [list $side $clock]
    }
    if {[regexp {^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]$} $line -> load port]} {
      dict set loads $port $load
    }
  }
  close $file
  if {[dict size $clocks] == 0} { error "no port budget found in $sdc" }
  dict for {port entry} $clocks {
    dict lappend clocks $port [expr {[dict exists $loads $port] ? [dict get $loads $port] : 0.0}]
  }
  return $clocks
}

# A zero delay on each port against its clock's ideal edge, so that a slack
# reads as the clock period less the block's own arc, and the SDC's load on
# each output.
proc port_delays {clocks} {
  dict for {port entry} $clocks {
    lassign $entry side clock load
    set_${side}_delay 0.0 -clock [get_clocks $clock] [get_ports $port]
    if {$side eq "output"} { set_load $load [get_ports $port] }
  }
}

# {kind port slack} for setup and hold at inputs and the late clock to
# output; an arc that no path reaches has the slack "none".
proc port_slacks {clocks} {
  set arcs {}
  dict for {port entry} $clocks {
    lassign $entry side clock load
    if {$side eq "input"} {
      foreach {kind delay} {setup max hold min} {
        set ends [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1]
        lappend arcs [list $kind $port [slack_of $ends]]
      }
    } else {
      set ends [find_timing_paths -to [get_ports $port] -path_delay max -group_path_count 1]
      lappend arcs [list output $port [slack_of $ends]]
    }
  }
  return $arcs
}

proc slack_of {ends} {
  if {[llength $ends] == 0} { return none }
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return [format %.4f $worst]
}
