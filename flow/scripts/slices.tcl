# =============================================================================
# slices.tcl : flip-flops fixed in bit slices and regions
# =============================================================================

set slice_lanes {x y z w}

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [regexp {^sg13g2_s?df} $master]
}

# The slice or region of one flip-flop by the rules, or "" where none matches.
proc slice_of {name} {
  global slice_rules slice_lanes
  set plain [string map {\\ ""} $name]
  foreach {pattern target} $slice_rules {
    set match [regexp -inline $pattern $plain]
    if {![llength $match]} {
      continue
    }
    set parts [split $target :]
    switch -- [lindex $parts 0] {
      column {
        return [lindex $match [lindex $parts 1]]
      }
      lane {
        return [lindex $slice_lanes [lindex $match [lindex $parts 1]]]
      }
      bits {
        set width [lindex $parts 1]
        set index [lindex $match [lindex $parts 2]]
        return [lindex $slice_lanes [expr {($index / $width) % 4}]]
      }
      default {
        return $target
      }
    }
  }
  return ""
}

# Region boxes in um: x0 y0 x1 y1. A level names its regions outright, or
# gives columns below a control band.
proc slice_boxes {} {
  global slice_columns slice_band_y core_area
  if {[info exists ::slice_regions]} {
    set boxes [dict create]
    foreach {name x0 y0 x1 y1} $::slice_regions {
      dict set boxes $name [list $x0 $y0 $x1 $y1]
    }
    return $boxes
  }
  lassign $core_area core_x0 core_y0 core_x1 core_y1
  set boxes [dict create north [list $core_x0 $slice_band_y $core_x1 $core_y1]]
  foreach {column x0 x1} $slice_columns {
    dict set boxes $column [list $x0 $core_y0 $x1 $slice_band_y]
  }
  return $boxes
}

# -----------------------------------------------------------------------------
# Classification report
# -----------------------------------------------------------------------------
proc slice_members {} {
  set block [ord::get_db_block]
  set members [dict create]
  foreach inst [$block getInsts] {
    if {[is_register $inst]} {
      dict lappend members [slice_of [$inst getName]] $inst
    }
  }
  return $members
}

proc report_slices {} {
  global reports
  set boxes [slice_boxes]
  set file [open $reports/slices.txt w]
  dict for {column insts} [slice_members] {
    if {$column ne "" && ![dict exists $boxes $column]} {
      close $file
      error "slice rule gives unknown column $column for [[lindex $insts 0] getName]"
    }
    puts $file [format "%-6s %6d flip-flops" [expr {$column eq "" ? "free" : $column}] [llength $insts]]
  }
  close $file
}

# -----------------------------------------------------------------------------
# Fixing
# -----------------------------------------------------------------------------

# Map values from their own range into [low, high] where they overflow it,
# keeping their order.
proc squeeze {values low high} {
  set min [tcl::mathfunc::min {*}$values]
  set max [tcl::mathfunc::max {*}$values]
  if {$min >= $low && $max <= $high} {
    return $values
  }
  if {$max - $min <= $high - $low} {
    set shift [expr {$min < $low ? $low - $min : $high - $max}]
    return [lmap value $values {expr {$value + $shift}}]
  }
  set scale [expr {double($high - $low) / ($max - $min)}]
  return [lmap value $values {expr {$low + ($value - $min) * $scale}}]
}

# Move each region's flip-flops into the region, near where global placement
# put them, onto legal sites, and fix them there. At most slice_fill of each
# row's length inside a region goes to flip-flops, so logic can sit between.
# Where slice_window (um) is set, each row is cut into windows about that
# wide and the limit holds in every window, so that flip-flops drawn to one
# group of pins cannot fill a corner of the region.
proc fix_slices {} {
  global slice_fill
  set window 0
  if {[info exists ::slice_window]} {
    set window $::slice_window
  }
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set boxes [slice_boxes]

  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$row getSite]]
  }
  set rows [lsort -integer -index 0 $rows]
  set site_width [[lindex $rows 0 4] getWidth]
  set row_height [[lindex $rows 0 4] getHeight]

  dict for {column insts} [slice_members] {
    if {$column eq ""} {
      continue
    }
    lassign [dict get $boxes $column] x0 y0 x1 y1
    set x0 [expr {round($x0 * $micron)}]
    set x1 [expr {round($x1 * $micron)}]
    set y0 [expr {round($y0 * $micron)}]
    set y1 [expr {round($y1 * $micron)}]

    set xs {}
    set ys {}
    set width_max 0
    foreach inst $insts {
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      set width_max [expr {max($width_max, [[$inst getMaster] getWidth])}]
    }
    set xs [squeeze $xs [expr {$x0 + $width_max}] [expr {$x1 - $width_max}]]
    set ys [squeeze $ys [expr {$y0 + $row_height}] [expr {$y1 - $row_height}]]

    # Row pieces inside the region, at least two flip-flops long.
    set column_rows {}
    foreach row $rows {
      lassign $row y row_x0 row_x1 orient site
      set left [expr {max($x0, $row_x0)}]
      set right [expr {min($x1, $row_x1)}]
      if {$y >= $y0 && $y + $row_height <= $y1 && $right - $left >= 2 * $width_max} {
        lappend column_rows [list $y $row_x0 $row_x1 $orient $site $left $right]
      }
    }

    # Windows of each row piece: row index, left and right edge.
    set windows {}
    set index 0
    foreach row $column_rows {
      lassign $row - - - - - left right
      set count 1
      if {$window > 0} {
        set count [expr {max(1, round(($right - $left) / ($window * $micron)))}]
      }
      set step [expr {($right - $left) / $count}]
      for {set k 0} {$k < $count} {incr k} {
        set window_right [expr {$k == $count - 1 ? $right : $left + ($k + 1) * $step}]
        lappend windows [list $index [expr {$left + $k * $step}] $window_right]
      }
      incr index
    }
    if {![llength $column_rows]} {
      error "slice $column holds no row"
    }
    set load [dict create]
    set placed [dict create]

    foreach inst $insts x $xs y $ys {
      set width [[$inst getMaster] getWidth]
      set ranked {}
      set number 0
      foreach item $windows {
        lassign $item index left right
        set row_y [lindex $column_rows $index 0]
        set off [expr {$x < $left ? $left - $x : ($x > $right ? $x - $right : 0)}]
        lappend ranked [list [expr {abs($row_y + $row_height / 2 - $y) + $off}] $number]
        incr number
      }
      set chosen -1
      foreach item [lsort -real -index 0 $ranked] {
        set number [lindex $item 1]
        lassign [lindex $windows $number] index left right
        set capacity [expr {int(($right - $left) * $slice_fill)}]
        set used [expr {[dict exists $load $number] ? [dict get $load $number] : 0}]
        if {$used + $width <= $capacity} {
          set chosen $index
          dict set load $number [expr {$used + $width}]
          set x [expr {min(max($x, $left + $width / 2), $right - $width / 2)}]
          break
        }
      }
      if {$chosen < 0} {
        error "slice $column is too small for its flip-flops"
      }
      dict lappend placed $chosen [list $x $inst $width]
    }

    # Within a row, keep the order in x: a pass to the right clears
    # overlaps, a pass to the left pulls back whatever ran past the column.
    dict for {index cells} $placed {
      lassign [lindex $column_rows $index] y row_x0 row_x1 orient site left right
      set cells [lsort -real -index 0 $cells]
      set lefts {}
      set cursor $left
      foreach cell $cells {
        lassign $cell x inst width
        set wanted [expr {max($cursor, $x - $width / 2)}]
        set left [expr {$row_x0 + int(ceil(double($wanted - $row_x0) / $site_width)) * $site_width}]
        lappend lefts $left
        set cursor [expr {$left + $width}]
      }
      set limit $right
      for {set i [expr {[llength $cells] - 1}]} {$i >= 0} {incr i -1} {
        set width [lindex $cells $i 2]
        set latest [expr {$row_x0 + int(floor(double($limit - $width - $row_x0) / $site_width)) * $site_width}]
        set left [expr {min([lindex $lefts $i], $latest)}]
        lset lefts $i $left
        set limit $left
      }
      if {[lindex $lefts 0] < $left} {
        error "slice $column overflows in the row at [expr {$y / double($micron)}] um"
      }
      foreach cell $cells left $lefts {
        set inst [lindex $cell 1]
        $inst setOrient $orient
        $inst setLocation $left $y
        $inst setPlacementStatus FIRM
      }
    }
  }
}
