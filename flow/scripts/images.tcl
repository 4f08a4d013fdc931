# =============================================================================
# images.tcl : placement and congestion pictures
# =============================================================================

# A shape list for picture.py: each instance by kind, the die, and the
# global-route overflow where a congestion report exists.
proc write_picture {name {congestion ""}} {
  global reports block_views
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set slices [llength $::slice_rules]
  set shapes $reports/$name.shapes
  set file [open $shapes w]

  set die [$block getDieArea]
  puts $file [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / $micron}] [expr {[$die yMin] / $micron}] \
    [expr {[$die xMax] / $micron}] [expr {[$die yMax] / $micron}]]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set kind [expr {[string match RM_IHPSG13_* [$master getName]] ? "sram" : "block"}]
    } elseif {[regexp {^sg13g2_s?df} [$master getName]]} {
      set kind register
      if {$slices} {
        set column [slice_of [$inst getName]]
        if {$column ne ""} {
          set kind $column
        }
      }
    } else {
      set kind cell
    }
    set box [$inst getBBox]
    puts $file [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
      [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
  }

  if {$congestion ne "" && [file exists $congestion]} {
    set report [open $congestion]
    while {[gets $report line] >= 0} {
      if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        puts $file "overflow $x0 $y0 $x1 $y1"
      }
    }
    close $report
  }
  close $file

  exec klayout -zz -r flow/scripts/picture.py -rd shapes=$shapes -rd image=$reports/$name.png
}
