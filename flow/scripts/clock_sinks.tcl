# ============================================================================
# clock_sinks.tcl
# Clock sinks by region and their latencies
# ============================================================================

# ---------------------------------------------------------------- tree walk
# Buffers, inverters, delay cells and clock gates pass the clock on. Any
# other pin on a clock net is a sink.
proc clock_passing_output {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {__s?dlclkp_} $master]} {
    return [$inst findITerm GCLK]
  }
  if {[regexp {__(clkbuf|clkinv|clkinvlp|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|buf|inv)_\d+$} $master]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { return $iterm }
    }
  }
  return ""
}

# The region of a regional gate, from its instance name
proc regional_gate {inst} {
  if {[regexp {^u_clock_control\.u_gate_(\w+)\.u_cell$} [$inst getName]  -> region]} {
    return $region
  }
  return ""
}

# Nets below a root that pass only through clock gates: the roots that the
# tree builder must see
proc clock_tree_nets {net} {
  set nets [list [$net getName]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {__s?dlclkp_} [[$inst getMaster] getName]]} continue
    set below [[$inst findITerm GCLK] getNet]
    if {$below ne "NULL"} { lappend nets {*}[clock_tree_nets $below] }
  }
  return $nets
}

# {pin region} for every sink below a net. A sink's region is that of the
# regional gate above it, or always_on below none.
proc clock_sinks {net {region always_on}} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    # Antenna diodes on the tree's wires are loads, not sinks (run R14).
    if {[regexp {__diode_\d+$} [[$inst getMaster] getName]]} continue
    set output [clock_passing_output $inst]
    if {$output eq ""} {
      lappend sinks [list [$iterm getName] $region]
      continue
    }
    set below [$output getNet]
    if {$below eq "NULL"} continue
    set gated [regional_gate $inst]
    lappend sinks {*}[clock_sinks $below [expr {$gated ne "" ? $gated : $region}]]
  }
  return $sinks
}

# ---------------------------------------------------------------- latency
# {corner {early late}} of the rising clock at one pin, in seconds. Timing
# must be up to date (sta::worst_slack_cmd max).
proc sink_latency {pin_name clock} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} { error "no pin $pin_name" }
  set found {}
  foreach vertex [$pin vertices] {
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner path_clock]} continue
        if {$path_clock ne $clock} continue
        set time [$path arrival]
        set key  [expr {$side eq "min" ? 0 : 1}]
        if {![dict exists $found $corner]} { dict set found $corner {{} {}} }
        set pair [dict get $found $corner]
        set old  [lindex $pair $key]
        if {$old eq "" || ($side eq "min" && $time < $old) || ($side eq "max" && $time > $old)} {
          dict set found $corner [lreplace $pair $key $key $time]
        }
      }
      $paths finish
    }
  }
  return $found
}
