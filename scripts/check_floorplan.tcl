# =============================================================================
# check_floorplan.tcl : floorplan, scan and settings rules of one level
# =============================================================================
# Run: DESIGN=vsp_top [ODB=build/vsp_top/5_gpl.odb] openroad -exit scripts/check_floorplan.tcl
# EXTRA_SETTINGS is read after the level's settings, as in the flow. PENDING
# names the list of accepted misses (signoff/pending by default).

set design $::env(DESIGN)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set ::env(BUILD) [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
source flow/$design.tcl
if {[info exists ::env(EXTRA_SETTINGS)] && $::env(EXTRA_SETTINGS) ne ""} {
  source $::env(EXTRA_SETTINGS)
}

set site_width 0.48
set row_height 3.78
set grid       0.005
set failures   0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

proc on_grid {value step} {
  set steps [expr {$value / $step}]
  return [expr {abs($steps - round($steps)) < 1e-6}]
}

# Buffers and the delay cells that hold repair puts on scan paths
proc is_repeater {master} {
  return [regexp {^sg13g2_(buf|dlygate)} $master]
}

# The scan flip-flop that a net feeds through buffers, if any, and whether the
# net reaches the given port net.
proc scan_next {net port} {
  set queue [list $net]
  set next ""
  set found 0
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} {
      continue
    }
    if {$net eq $port} {
      set found 1
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" && [regexp {^sg13g2_sdf} $master]} {
        set next $inst
      } elseif {$pin eq "A" && [is_repeater $master]} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return [list $next $found]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}

# A database box in um
proc microns {box} {
  global micron
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $micron}}]
}

# Width and height of a macro from its LEF, or of a block from its settings.
proc macro_size {master} {
  global kit_sram
  if {$master eq "vsp_tile"} {
    set block [interp create]
    $block eval [list set ::env(BUILD) $::env(BUILD)]
    $block eval {source flow/vsp_tile.tcl}
    lassign [$block eval {set die_area}] x0 y0 x1 y1
    interp delete $block
    return [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  }
  set file [open $kit_sram/lef/$master.lef]
  set text [read $file]
  close $file
  regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height
  return [list $width $height]
}

# The first edge of the requirements whose pattern takes the port name.
proc required_edge {name} {
  foreach {pattern edge} [dict get $::required pin_edges] {
    if {[string match $pattern $name]} {
      return $edge
    }
  }
  return ""
}

proc on_edge {box edge} {
  global die_x0 die_y0 die_x1 die_y1
  lassign $box x0 y0 x1 y1
  switch -- $edge {
    left    { return [expr {abs($x0 - $die_x0) < 1e-3}] }
    right   { return [expr {abs($x1 - $die_x1) < 1e-3}] }
    top     { return [expr {abs($y1 - $die_y1) < 1e-3}] }
    bottom  { return [expr {abs($y0 - $die_y0) < 1e-3}] }
  }
  return 0
}

# Layers from a range such as Metal2-Metal4, or from a list of names.
set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
proc layer_list {text} {
  global layer_order
  if {[regexp {^(\w+)-(\w+)$} $text -> low high]} {
    set first [lsearch -exact $layer_order $low]
    set last [lsearch -exact $layer_order $high]
    if {$first < 0 || $last < $first} {
      return [list $text]
    }
    return [lrange $layer_order $first $last]
  }
  return $text
}

# -----------------------------------------------------------------------------
# Requirements
# -----------------------------------------------------------------------------
# Starting utilization in percent, the edge of each port pattern, and the
# highest signal layer; each level routes from Metal1 up to that layer.
set requirements {
  vsp_tile {
    utilization 58
    pin_edges   {* top}
    top_layer   Metal4
  }
  vsp_top {
    utilization 52
    pin_edges   {vin_* left vout_* right reg_* top pclk top prst_n top
                 scan_* top test_mode top rst_n top clk top}
    top_layer   Metal5
  }
}
set required [dict get $requirements $design]

# -----------------------------------------------------------------------------
# Accepted misses
# -----------------------------------------------------------------------------
# A row keyed floorplan:LEVEL:RULE turns a miss of that rule at that level
# into an open item. A row whose rule holds is stale and fails, as does a
# row that no rule can judge.
set rules   {utilization pin_sides route_layers keep_outs}
set judged  {}
set missed  {}
set pending [dict create]
set pending_file [expr {[info exists ::env(PENDING)] && $::env(PENDING) ne "" ? $::env(PENDING) : "signoff/pending"}]
set file [open $pending_file]
set lines [split [read $file] \n]
close $file
foreach line $lines {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^(\S+)\s+\S} $line -> key]} {
    fail "$pending_file: row without a reason: $line"
    continue
  }
  if {![string match floorplan:* $key]} {
    continue
  }
  if {![regexp {^floorplan:([^:]+):([^:]+)$} $key -> level rule] || $rule ni $rules ||
      ![file exists flow/$level.tcl]} {
    fail "$pending_file: $key names no level and rule of this check"
  } elseif {$level eq $design} {
    dict set pending $rule $line
  }
}

proc miss {rule message} {
  global design pending missed pending_file
  lappend missed $rule
  if {[dict exists $pending $rule]} {
    puts "OPEN floorplan:$design:$rule: $message"
  } else {
    fail "$rule: $message (floorplan:$design:$rule not pending)"
  }
}

# -----------------------------------------------------------------------------
# Die, core and rows
# -----------------------------------------------------------------------------
lassign $die_area die_x0 die_y0 die_x1 die_y1
lassign $core_area core_x0 core_y0 core_x1 core_y1
if {$core_x0 < $die_x0 || $core_y0 < $die_y0 || $core_x1 > $die_x1 || $core_y1 > $die_y1} {
  fail "core $core_area lies outside the die $die_area"
}
if {![on_grid [expr {$die_x1 - $die_x0}] $site_width]} {
  fail "die width [expr {$die_x1 - $die_x0}] is not a whole number of sites"
}
if {![on_grid [expr {$core_x1 - $core_x0}] $site_width] || ![on_grid $core_x0 $site_width]} {
  fail "core x range $core_x0 to $core_x1 is off the site grid"
}
if {![on_grid [expr {$core_y1 - $core_y0}] $row_height]} {
  fail "core height [expr {$core_y1 - $core_y0}] is not a whole number of rows"
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
set boxes {}
set tiles {}
foreach {pattern x y orient} $macros {
  if {![on_grid $x $grid] || ![on_grid $y $grid]} {
    fail "macro $pattern at $x $y is off the manufacturing grid"
  }
  set master RM_IHPSG13_1P_256x48_c2_bm_bist
  if {[string match {*u_tile*} $pattern]} {
    set master vsp_tile
  } elseif {[string match {*u_fetch_*} $pattern]} {
    set master RM_IHPSG13_1P_256x64_c2_bm_bist
  }
  lassign [macro_size $master] width height
  if {$orient in {R90 R270 MXR90 MYR90}} {
    lassign [list $height $width] width height
  }
  set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  if {$x < $die_x0 - 1e-6 || $y < $die_y0 - 1e-6 || [lindex $box 2] > $die_x1 + 1e-6 || [lindex $box 3] > $die_y1 + 1e-6} {
    fail "macro $pattern ($box) lies outside the die"
  }
  foreach {other other_box} $boxes {
    if {[overlaps $box $other_box]} {
      fail "macros $pattern and $other overlap"
    }
  }
  lappend boxes $pattern $box
  if {$master eq "vsp_tile"} {
    lappend tiles [list $x $y $width $orient]
  } elseif {$orient ne "R0"} {
    fail "SRAM $pattern is in $orient, its pins must face south (R0)"
  }
}

# The tile row: four tiles along the south edge, as wide as the die, with
# channels of at most 30 um.
if {[llength $tiles]} {
  set tiles [lsort -real -index 0 $tiles]
  if {[llength $tiles] != 4} {
    fail "[llength $tiles] tiles in the floorplan, four expected"
  }
  set previous $die_x0
  set index 0
  foreach tile $tiles {
    lassign $tile x y width orient
    if {abs($y - $die_y0) > 1e-6} {
      fail "tile $index does not sit on the south edge"
    }
    set channel [expr {$x - $previous}]
    if {$index == 0 && abs($channel) > 1e-6} {
      fail "tile row does not start at the west edge"
    } elseif {$index > 0 && ($channel > 30.0 + 1e-6 || $channel < 0)} {
      fail "channel of $channel um before tile $index"
    }
    set wanted [expr {$index < 2 ? "R0" : "MY"}]
    if {$orient ne $wanted} {
      fail "tile $index is $orient, $wanted expected"
    }
    if {![on_grid [expr {$x - $die_x0}] $site_width]} {
      fail "tile $index at x $x is off the site grid"
    }
    set previous [expr {$x + $width}]
    incr index
  }
  if {abs($previous - $die_x1) > 1e-6} {
    fail "tile row ends at $previous, the die at $die_x1"
  }
}

# -----------------------------------------------------------------------------
# Routing budgets through the macro rows and along the spine
# -----------------------------------------------------------------------------

# Gaps: the nets that cross a macro row between x0 and x1 use at most half
# of the Metal2 and Metal4 tracks there. Each gap is given with the bottom
# edge of its row.
if {[info exists route_gaps]} {
  foreach {name row_y x0 x1 nets} $route_gaps {
    set tracks [expr {2 * int(floor(($x1 - $x0) / 0.48 + 1e-6))}]
    set use [expr {double($nets) / $tracks}]
    if {$use > 0.5} {
      fail [format "gap %s (%.2f to %.2f um): %d nets on %d tracks, %.0f%%" $name $x0 $x1 $nets $tracks [expr {100 * $use}]]
    }
    foreach {pattern box} $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 < $x1 - 1e-6 && $bx1 > $x0 + 1e-6 && $by0 < $row_y + 1.0 && $by1 > $row_y + 1.0} {
        fail "gap $name is covered by macro $pattern"
      }
    }
  }
}

# The spine: the nets across its busiest cut use at most 55% of the Metal3
# and Metal5 tracks.
if {[info exists route_spine]} {
  lassign $route_spine y0 y1 nets
  set tracks [expr {2 * int(floor(($y1 - $y0) / 0.42 + 1e-6))}]
  set use [expr {double($nets) / $tracks}]
  if {$use > 0.55} {
    fail [format "spine (%.2f to %.2f um): %d nets on %d tracks, %.0f%%" $y0 $y1 $nets $tracks [expr {100 * $use}]]
  }
  foreach {pattern box} $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$by0 < $y1 - 1e-6 && $by1 > $y0 + 1e-6} {
      fail "spine is covered by macro $pattern"
    }
  }
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
set ranges {}
foreach {group edge low high patterns} $pin_groups {
  if {$edge in {top bottom}} {
    set limit [expr {$die_x1 - $die_x0}]
  } else {
    set limit [expr {$die_y1 - $die_y0}]
  }
  if {$low < 0 || $high > $limit || $low >= $high} {
    fail "pin group $group range $low to $high does not fit the $edge edge"
  }
  foreach {other other_edge other_low other_high} $ranges {
    if {$edge eq $other_edge && $low < $other_high && $other_low < $high} {
      fail "pin groups $group and $other overlap on the $edge edge"
    }
  }
  lappend ranges $group $edge $low $high
  foreach {pattern box} $boxes {
    lassign $box bx0 by0 bx1 by1
    set blocked 0
    switch -- $edge {
      top    { set blocked [expr {abs($by1 - $die_y1) < 1e-6 && $bx0 < $high && $bx1 > $low}] }
      bottom { set blocked [expr {abs($by0 - $die_y0) < 1e-6 && $bx0 < $high && $bx1 > $low}] }
      left   { set blocked [expr {abs($bx0 - $die_x0) < 1e-6 && $by0 < $high && $by1 > $low}] }
      right  { set blocked [expr {abs($bx1 - $die_x1) < 1e-6 && $by0 < $high && $by1 > $low}] }
    }
    if {$blocked} {
      fail "pin group $group lies against macro $pattern"
    }
  }
}
if {[info exists pin_fixed]} {
  foreach {name layer x y} $pin_fixed {
    if {$name eq "clk" && abs($x - ($die_x0 + $die_x1) / 2.0) > $site_width} {
      fail "clk pin at x $x is not at the centre of the north edge"
    }
  }
}

# Pin sides in the settings
lappend judged pin_sides
set patterns {}
foreach {group edge low high group_patterns} $pin_groups {
  foreach pattern $group_patterns {
    set wanted [required_edge $pattern]
    if {$wanted eq ""} {
      miss pin_sides "pattern $pattern of group $group has no required edge"
    } elseif {$edge ne $wanted} {
      miss pin_sides "group $group puts $pattern on the $edge edge, $wanted required"
    }
    lappend patterns $pattern
  }
}
if {[info exists pin_fixed]} {
  foreach {name layer x y} $pin_fixed {
    set wanted [required_edge $name]
    if {$wanted eq "" || ![on_edge [list $x $y $x $y] $wanted]} {
      miss pin_sides "fixed pin $name at $x $y is not on the [expr {$wanted eq "" ? "required" : $wanted}] edge"
    }
    lappend patterns $name
  }
}
foreach {pattern edge} [dict get $required pin_edges] {
  if {$pattern ne "*" && ![llength [lsearch -all -inline -glob $patterns $pattern]]} {
    miss pin_sides "no pin group or fixed pin holds $pattern"
  }
}

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------
lappend judged route_layers
set top_layer [dict get $required top_layer]
set highest [lsearch -exact $layer_order $top_layer]
set signals [layer_list $signal_layers]
foreach layer $signals {
  set index [lsearch -exact $layer_order $layer]
  if {$index < 0 || $index > $highest} {
    miss route_layers "signal layer $layer lies outside Metal1 to $top_layer"
  }
}
if {[lindex $signals end] ne $top_layer} {
  miss route_layers "signal layers $signal_layers end on [lindex $signals end], $top_layer required"
}
set pin_layers [concat $pin_layers_vertical $pin_layers_horizontal]
if {[info exists pin_fixed]} {
  foreach {name layer x y} $pin_fixed {
    lappend pin_layers $layer
  }
}
if {[info exists eco_clock_layers]} {
  lappend pin_layers {*}[layer_list $eco_clock_layers]
}
foreach layer [lsort -unique $pin_layers] {
  set index [lsearch -exact $layer_order $layer]
  if {$index < 0 || $index > $highest} {
    miss route_layers "pin or clock layer $layer lies outside Metal1 to $top_layer"
  }
}

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------
lappend judged keep_outs
lassign $row_halo halo_x halo_y
if {[llength $boxes] && ([llength $row_halo] != 2 || ![string is double -strict $halo_x] ||
    ![string is double -strict $halo_y] || $halo_x <= 0 || $halo_y <= 0)} {
  miss keep_outs "row halo {$row_halo} around the macros is not positive in x and y"
}

# Blockages: each spans a centre gap of a macro row from the row's bottom
# edge and ends at most at its top edge, and each centre gap has one. The
# top of a gap may stay open for port buffers, as row 3's does.
set centre_gaps {}
if {[info exists route_gaps]} {
  foreach {name row_y x0 x1 nets} $route_gaps {
    if {![string match *_centre $name]} {
      continue
    }
    set row_top $row_y
    foreach {pattern box} $boxes {
      if {abs([lindex $box 1] - $row_y) < 1e-3} {
        set row_top [expr {max($row_top, [lindex $box 3])}]
      }
    }
    dict set centre_gaps $name [list $row_y $x0 $x1 $row_top]
  }
}
if {[llength $place_blockages] % 4} {
  miss keep_outs "placement blockages {$place_blockages} are not boxes of four values"
}
set covered {}
foreach {x0 y0 x1 y1} $place_blockages {
  set box [list $x0 $y0 $x1 $y1]
  if {$x0 < $die_x0 - 1e-3 || $y0 < $die_y0 - 1e-3 || $x1 > $die_x1 + 1e-3 || $y1 > $die_y1 + 1e-3} {
    miss keep_outs "placement blockage ($box) lies outside the die"
  }
  set gap ""
  dict for {name span} $centre_gaps {
    lassign $span row_y gap_x0 gap_x1 row_top
    if {abs($x0 - $gap_x0) < 1e-3 && abs($x1 - $gap_x1) < 1e-3 && abs($y0 - $row_y) < 1e-3 &&
        $y1 > $y0 && $y1 < $row_top + 1e-3} {
      set gap $name
    }
  }
  if {$gap eq ""} {
    miss keep_outs "placement blockage ($box) does not span a centre gap from its row's bottom edge"
  } elseif {$gap in $covered} {
    miss keep_outs "gap $gap has more than one placement blockage"
  }
  lappend covered $gap
}
foreach name [dict keys $centre_gaps] {
  if {$name ni $covered} {
    miss keep_outs "centre gap $name has no placement blockage"
  }
}

# -----------------------------------------------------------------------------
# Scan and slices
# -----------------------------------------------------------------------------
set chains {}
dict for {clock indices} $scan_domains {
  lappend chains {*}$indices
}
if {[llength $chains] != $scan_chains || [llength [lsort -unique $chains]] != $scan_chains} {
  fail "scan domains $scan_domains do not give $scan_chains distinct chains"
}

if {[llength $slice_columns]} {
  set names {}
  set edge $core_x0
  foreach {column x0 x1} $slice_columns {
    lappend names $column
    if {abs($x0 - $edge) > 1e-6} {
      fail "slice $column starts at $x0, the previous one ends at $edge"
    }
    if {![on_grid [expr {$x0 - $core_x0}] $site_width] || ![on_grid [expr {$x1 - $core_x0}] $site_width]} {
      fail "slice $column is off the site grid"
    }
    set edge $x1
  }
  if {abs($edge - $core_x1) > 1e-6} {
    fail "slices end at $edge, the core at $core_x1"
  }
  if {$names ne {x y s z w}} {
    fail "slices run $names from west to east, x y s z w expected"
  }
  if {$slice_band_y <= $core_y0 || $slice_band_y >= $core_y1 || ![on_grid [expr {$slice_band_y - $core_y0}] $row_height]} {
    fail "control band edge $slice_band_y is not a row boundary inside the core"
  }
  if {$slice_fill <= 0 || $slice_fill > 1} {
    fail "slice fill $slice_fill out of range"
  }
}

if {[info exists slice_regions]} {
  set seen {}
  foreach {name x0 y0 x1 y1} $slice_regions {
    set box [list $x0 $y0 $x1 $y1]
    if {$x0 < $die_x0 || $y0 < $die_y0 || $x1 > $die_x1 || $y1 > $die_y1 || $x0 >= $x1 || $y0 >= $y1} {
      fail "register region $name ($box) does not lie inside the die"
    }
    foreach {other other_box} $seen {
      if {[overlaps $box $other_box]} {
        fail "register regions $name and $other overlap"
      }
    }
    lappend seen $name $box
  }
}

# -----------------------------------------------------------------------------
# Database
# -----------------------------------------------------------------------------
if {[info exists ::env(ODB)] && $::env(ODB) ne ""} {
  source flow/scripts/stitch.tcl
  read_db $::env(ODB)
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]

  set found [microns [$block getDieArea]]
  foreach value $found wanted $die_area {
    if {abs($value - $wanted) > 1e-3} {
      fail "die is $found, settings give $die_area"
      break
    }
  }

  # Macros where the settings put them.
  foreach {pattern x y orient} $macros {
    set matches {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [regexp $pattern [string map {\\ ""} [$inst getName]]]} {
        lappend matches $inst
      }
    }
    if {[llength $matches] != 1} {
      fail "macro pattern $pattern matches [llength $matches] instances"
      continue
    }
    set inst [lindex $matches 0]
    set box [$inst getBBox]
    if {abs([$box xMin] / $micron - $x) > 1e-3 || abs([$box yMin] / $micron - $y) > 1e-3 || [$inst getOrient] ne $orient || ![$inst isFixed]} {
      fail "macro [$inst getName] is not fixed at $x $y $orient"
    }
  }

  # Utilization as the flow reports it: standard cells and SRAMs over the
  # core less util_exclude. Fill is left out, so that a finished database
  # reads as its placement did.
  lappend judged utilization
  set core [$block getCoreArea]
  set counted [expr {[$core dx] * [$core dy] / $micron / $micron}]
  foreach {x0 y0 x1 y1} $util_exclude {
    set counted [expr {$counted - ($x1 - $x0) * ($y1 - $y0)}]
  }
  set cells 0.0
  set srams 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
      set cells [expr {$cells + $area}]
    } elseif {[string match RM_IHPSG13_* [$master getName]]} {
      set srams [expr {$srams + $area}]
    }
  }
  set utilization [expr {100.0 * ($cells + $srams) / $counted}]
  set target [dict get $required utilization]
  puts [format "utilization %.1f%%, target %d%% (cells %.0f um2, SRAMs %.0f um2, core counted %.0f um2)" \
    $utilization $target $cells $srams $counted]
  if {$utilization < $target} {
    miss utilization [format "%.1f%% against %d%%" $utilization $target]
  }

  # Pin sides of the placed pins
  set pins 0
  set off {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set wanted [required_edge $name]
    if {$wanted eq ""} {
      miss pin_sides "pin $name has no required edge"
      continue
    }
    set shapes [$bterm getBPins]
    if {![llength $shapes]} {
      miss pin_sides "pin $name has no shape"
    }
    foreach shape $shapes {
      set box [microns [$shape getBBox]]
      if {![on_edge $box $wanted]} {
        dict lappend off $wanted $name
        break
      }
    }
    incr pins
  }
  dict for {edge names} $off {
    miss pin_sides "[llength $names] pins are not on the $edge edge, such as [lindex $names 0]"
  }
  puts "pin sides: [expr {$pins - [llength [concat {*}[dict values $off]]]}] of $pins signal pins on their required edges"

  # Routing-layer limits kept in the database
  set tech [ord::get_db_tech]
  set low [$block getMinRoutingLayer]
  set high [$block getMaxRoutingLayer]
  if {$high <= 0} {
    puts "routing layers: the database keeps no limits"
  } else {
    set low_layer [[$tech findRoutingLayer $low] getName]
    set high_layer [[$tech findRoutingLayer $high] getName]
    puts "routing layers: $low_layer to $high_layer in the database"
    if {$low < 1 || $high_layer ne $top_layer} {
      miss route_layers "database routes $low_layer to $high_layer, Metal1 to $top_layer required"
    }
  }

  # Rows clear of the macro halos
  set keep_outs {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lassign [microns [$inst getBBox]] x0 y0 x1 y1
      lappend keep_outs [$inst getName] \
        [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
    }
  }
  set rows 0
  set crowded {}
  foreach row [$block getRows] {
    set box [microns [$row getBBox]]
    foreach {name keep_out} $keep_outs {
      if {[overlaps $box $keep_out]} {
        lappend crowded "[$row getName] ($box) in the halo of $name"
      }
    }
    incr rows
  }
  if {[llength $crowded]} {
    miss keep_outs "[llength $crowded] rows reach into a macro's halo, such as [lindex $crowded 0]"
  }
  puts "keep-outs: $rows rows checked against [expr {[llength $keep_outs] / 2}] macro halos"

  # Cells clear of the settings' blockages and the database's full ones
  set blockages {}
  foreach {x0 y0 x1 y1} $place_blockages {
    lappend blockages [format "%.3f %.3f %.3f %.3f" $x0 $y0 $x1 $y1]
  }
  foreach blockage [$block getBlockages] {
    set density [$blockage getMaxDensity]
    if {[$blockage isSoft] || ($density > 0 && $density < 100)} {
      continue
    }
    set box [format "%.3f %.3f %.3f %.3f" {*}[microns [$blockage getBBox]]]
    if {$box ni $blockages} {
      lappend blockages $box
    }
  }

  # Global placement lets cells into the blockages and the legalizer moves
  # them out, so only cells on the site grid are judged.
  set site_step [expr {round($site_width * $micron)}]
  set row_step [expr {round($row_height * $micron)}]
  set legal {}
  set off_grid 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst isPlaced] && ([$box xMin] - [$core xMin]) % $site_step == 0 &&
        ([$box yMin] - [$core yMin]) % $row_step == 0} {
      lappend legal [$inst getName] [microns $box]
    } else {
      incr off_grid
    }
  }
  foreach blockage $blockages {
    set inside {}
    foreach {name box} $legal {
      if {[overlaps $box $blockage]} {
        lappend inside $name
      }
    }
    if {[llength $inside]} {
      miss keep_outs "[llength $inside] standard cells inside placement blockage ($blockage), such as [lindex $inside 0]"
    }
  }
  puts "keep-outs: [expr {[llength $legal] / 2}] legalized cells checked against [llength $blockages] placement blockages,\
    $off_grid off the site grid not judged"

  # Supplies: every supply pin on a net.
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open} {
    fail "$open supply pins are on no net"
  }

  # Scan: every flip-flop a scan flip-flop, enabled by the scan enable port,
  # on exactly one chain from scan_in to scan_out, one clock a chain, and no
  # chain ending on a synchronizer's first stage.
  set enable [[$block findBTerm $scan_enable_port] getNet]
  set flops {}
  set enabled [dict create $enable 1]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_df} $master]} {
      fail "flip-flop [$inst getName] ($master) has no scan"
    } elseif {[regexp {^sg13g2_sdf} $master]} {
      lappend flops $inst
      set net [[$inst findITerm SCE] getNet]
      set path {}
      while {$net ne "NULL" && ![dict exists $enabled $net]} {
        lappend path $net
        set buffer ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal] && [is_repeater [[[$iterm getInst] getMaster] getName]]} {
            set buffer [$iterm getInst]
          }
        }
        set net [expr {$buffer eq "" ? "NULL" : [[$buffer findITerm A] getNet]}]
      }
      if {$net eq "NULL"} {
        fail "scan enable of [$inst getName] does not come from $scan_enable_port"
      } else {
        foreach step $path {
          dict set enabled $step 1
        }
      }
    }
  }
  set seen [dict create]
  set empty {}
  dict for {clock indices} $scan_domains {
    foreach chain $indices {
      set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
      set length 0
      set last ""
      set out [[$block findBTerm "$scan_out_port\[$chain\]"] getNet]
      set reaches 0
      while {1} {
        lassign [scan_next $net $out] next found
        if {$found} {
          set reaches 1
        }
        if {$next eq ""} {
          break
        }
        if {[dict exists $seen [$next getName]]} {
          fail "[$next getName] is on more than one chain"
          break
        }
        dict set seen [$next getName] $chain
        if {[clock_source $next] ne $clock} {
          fail "chain $chain of $clock holds [$next getName], clocked from [clock_source $next]"
        }
        set last $next
        set net [[$next findITerm Q] getNet]
        incr length
      }
      if {$length == 0} {
        lappend empty $chain
        continue
      }
      if {[string match $scan_first_stage [string map {\\ ""} [$last getName]]]} {
        fail "chain $chain ends on the synchronizer stage [$last getName]"
      }
      if {!$reaches} {
        fail "chain $chain does not end on $scan_out_port\[$chain\]"
      }
      puts "chain $chain: $length flip-flops on $clock"
    }
  }
  if {[dict size $seen] == 0} {
    puts "scan chains not stitched yet"
  } else {
    if {[llength $empty]} {
      fail "chains $empty hold no flip-flop"
    }
    if {[dict size $seen] != [llength $flops]} {
      fail "[expr {[llength $flops] - [dict size $seen]}] scan flip-flops are on no chain"
    }
  }
} else {
  puts "utilization: not measured (no database)"
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
dict for {rule row} $pending {
  if {$rule ni $judged} {
    puts "floorplan:$design:$rule: not judged (no database)"
  } elseif {$rule ni $missed} {
    fail "floorplan:$design:$rule is stale: the rule holds, remove its row from $pending_file"
  }
}
if {$failures} {
  error "$design: $failures floorplan rules broken"
}
set open_rules [llength [lsort -unique $missed]]
if {$open_rules} {
  puts "$design: floorplan rules hold, $open_rules open in $pending_file"
} else {
  puts "$design: floorplan rules hold"
}
