# =============================================================================
# eco_antenna_procs.tcl : gates near the antenna limit on a routed database
# =============================================================================

# The gate pins whose cumulative area ratio on some layer, where no diode
# joins them, comes within the fraction margin of the limit that
# check_antennas reports there. A macro pin's ratio is raised by the pin's
# own metal over its gate, which check_antennas leaves out and the GDS
# counts. Only the nets in the candidates' file (antenna_candidates.py) are
# checked; the verbose reports go to report. Returns a dict of pin names
# and ratios.
proc near_limit_gates {margin candidates report} {
  set file [open $candidates]
  set nets {}
  set extras [dict create]
  while {[gets $file line] >= 0} {
    if {[regexp {^net (\S+)$} $line -> name]} {
      lappend nets $name
    } elseif {[regexp {^macro (\S+) (\S+) ([\d.]+)$} $line -> master pin ratio]} {
      dict set extras $master $pin $ratio
    } else {
      error "unparsed line in $candidates: $line"
    }
  }
  close $file

  file delete $report
  foreach net $nets {
    tee -file $report -append -quiet [list check_antennas -net $net -verbose]
  }
  set near [dict create]
  if {![llength $nets]} {
    return $near
  }

  set file [open $report]
  set pin ""
  set extra 0.0
  set car ""
  set limits 0
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin master]} {
      set extra 0.0
      set term [string map {\\ {}} [lindex [split $pin /] end]]
      if {[dict exists $extras $master $term]} {
        set extra [dict get $extras $master $term]
      }
    } elseif {[regexp {^\s*Cumulative area ratio:\s+([\d.]+)\s*$} $line -> value]} {
      set car $value
    } elseif {[regexp {^\s*Required ratio:\s+([\d.]+) \(Cumulative area\)} $line -> limit]} {
      if {$car eq "" || $pin eq ""} {
        error "unparsed line in $report: $line"
      }
      incr limits
      set total [expr {$car + $extra}]
      if {$limit > 0 && $total > $limit * (1.0 - $margin)} {
        if {![dict exists $near $pin] || [dict get $near $pin] < $total} {
          dict set near $pin $total
        }
      }
      set car ""
    }
  }
  close $file
  if {!$limits} {
    error "$report gives no cumulative limit for [llength $nets] nets"
  }
  return $near
}
