# =============================================================================
# eco.tcl : timing repair on the routed database
# =============================================================================

source flow/scripts/common.tcl
source flow/scripts/closure.tcl

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------

# Extraction drops the router's patches and leaves wires that the detailed
# router then cannot read (DRT-1010), so it runs in a session of its own.
if {[info exists ::env(ECO_EXTRACT)]} {
  read_views
  read_db $out_dir/9_route.odb
  extract_corners $out_dir/10_eco_before
  file delete $design.totCap
  exit
}
# The antenna rounds and the end of the stage. The incremental global
# route over the routed database ends congested, and the router then
# refuses its guides in an antenna round (DRT-0352), so the rounds run in a
# session of their own on the database that the ECO's route left.
proc finish_eco {rounds} {
  global out_dir reports antenna_diode antenna_iterations antenna_ratio_margin
  if {$rounds && ![info exists ::env(ECO_ANTENNA)] && [check_antennas]} {
    write_db $out_dir/10_eco_routed.odb
    set ::env(ECO_ANTENNA) $rounds
    exec [info nameofexecutable] -no_init -no_splash -threads $::env(THREADS) -exit [info script] \
      >@ stdout 2>@ stderr
    file delete $out_dir/10_eco_routed.odb
    exit
  }
  set round 0
  while {$round < $rounds && [check_antennas]} {
    incr round
    puts "antenna round $round"
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
    global_connect
    detailed_route {*}$::route_options
  }
  check_antennas -report_file $reports/antennas_eco.txt

  set markers 0
  if {[file exists $reports/eco_drc.rpt]} {
    set file [open $reports/eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  puts "eco route: $markers markers, $round antenna rounds"
  if {![design_is_routed]} {
    error "the ECO route leaves unrouted nets"
  }
  save_stage 10_eco
}

if {[info exists ::env(ECO_ANTENNA)]} {
  read_views
  read_db $out_dir/10_eco_routed.odb
  routing_setup
  set route_options [list -output_drc $reports/eco_drc.rpt -drc_report_iter_step 10 -verbose 1 \
    -droute_end_iter $route_end_iteration]
  finish_eco $::env(ECO_ANTENNA)
  exit
}

set ::env(ECO_EXTRACT) 1
exec [info nameofexecutable] -no_init -no_splash -threads $::env(THREADS) -exit [info script] \
  >@ stdout 2>@ stderr
unset ::env(ECO_EXTRACT)

read_views $closing_corners
read_db $out_dir/9_route.odb
set_dont_use $synth_dont_use

proc read_extracted {} {
  read_corner_spefs $::out_dir/10_eco_before
}

# The port budgets need the parasitics, and the SDC's loads count only once
# the SPEF is read after them, so it is read on both sides of the SDC.
# Nets that the repair changes lose their extracted parasitics and are
# estimated from their placement. Without an estimate the repair fell back
# to wire-load models, buffered the top's tile nets with sg13g2_buf_1 for a
# few femtofarads, and the extracted final database read 0.7 pF on them
# (-5.383 ns).
set_rc
estimate_parasitics -placement
set ::clock_tree_built 1
read_extracted
read_constraints
read_extracted
routing_setup
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
foreach {layer adjustment x0 y0 x1 y1} $route_region_adjustment {
  set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer $layer -adjustment $adjustment
}
report_closing eco_before extracted

# A register that the tree builder hung on a branch net far from the net's
# driver gets its clock over a long wire: at the top of run R14,
# u_vertex_in.beat_valid_reg sat 810 um from its branch buffer and read a
# clock slew of 322 ps at typical (the limit is 150). Each register whose
# clock pin lies farther than eco_clock_sink_distance (um) from its net's
# driver gets a buffer of its own beside it. Clock gates and macros are
# left alone, since a buffer ahead of them would delay a whole branch.
# With insert 0 the registers are only counted.
proc buffer_far_clock_sinks {distance master {insert 1}} {
  set block [ord::get_db_block]
  set limit [expr {$distance * [$block getDbUnitsPerMicron]}]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    set box [$driver getBBox]
    set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [regexp {^(clkbuf|delaybuf|clkload)} [$inst getName]]} {
        continue
      }
      set kind [$inst getMaster]
      if {![$kind isSequential] || [$kind isBlock] || [string match *lgcp* [$kind getName]]} {
        continue
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {abs($x - $x0) + abs($y - $y0) <= $limit} {
        continue
      }
      incr count
      if {!$insert} {
        continue
      }
      set name clkbuf_far_$count
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set branch [odb::dbNet_create $block ${name}_net]
      $branch setSigType CLOCK
      [$buffer findITerm X] connect $branch
      $iterm disconnect
      $iterm connect $branch
      puts "eco: $name beside [$inst getName], [expr {(abs($x - $x0) + abs($y - $y0)) / [$block getDbUnitsPerMicron]}] um from [[$driver getInst] getName]"
    }
  }
  return $count
}
set failing 0
foreach corner $closing_corners {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    if {[sta::time_sta_ui [sta::worst_slack_scene $scene $side]] < 0} {
      incr failing
    }
  }
}
if {[info exists eco_clock_sink_distance]} {
  incr failing [buffer_far_clock_sinks $eco_clock_sink_distance "" 0]
}
if {!$failing} {
  puts "eco: nothing to repair"
  save_stage 10_eco
  exit
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Each net is taken down to its pins and each instance to its master and
# place, so that the changed ones can be found after repair.
proc snapshot {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state inst [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set state net [$net getName] [lsort $pins]
  }
  return $state
}

if {![info exists eco_setup_margin]} {
  set eco_setup_margin $repair_setup_margin
}
set block [ord::get_db_block]
set before [snapshot]
set held [release_slices]

if {[info exists eco_clock_sink_distance]} {
  buffer_far_clock_sinks $eco_clock_sink_distance [lindex $cts_buffers 0]
  estimate_parasitics -placement
  read_extracted
}

# The repair changes as few nets as it can: setup by sizing and pin swaps
# only, hold by delay buffers. On the top's routed database (run R13) the
# repair's other moves stopped on guides that predate the route's antenna
# diodes (RSZ-0074, GRT-0703), and the nets that repair_design buffered were
# routed again with detours of up to ten times their length (net11117:
# 4,077 um for pins 740 um apart, -3.527 ns), so slew and capacitance misses
# are left to the placement and route stages. Nets that the repair changes
# are estimated from their placement, and the extracted parasitics are read
# again over the estimate of the others.
global_route -start_incremental
estimate_parasitics -placement
read_extracted
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffering \
  -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $repair_hold_margin

# Only new and resized cells move in legalization, so that the routes of
# the others stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before inst $name]} {
    continue
  }
  if {[lindex [dict get $before inst $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
hold_slices $held
global_connect

# Wires of every net whose pins changed or moved are removed, and the
# incremental global route and the detailed route lay them again.
set after [snapshot]
set moved {}
dict for {name state} [dict get $after inst] {
  if {![dict exists $before inst $name] || [dict get $before inst $name] ne $state} {
    lappend moved $name
  }
}
set touched {}
dict for {name pins} [dict get $after net] {
  if {![dict exists $before net $name] || [dict get $before net $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach name $moved {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $moved] instances changed or moved, [dict size $touched] nets rerouted"

file delete $reports/congestion_eco.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco.rpt
if {[file exists $reports/congestion_eco.rpt]} {
  set file [open $reports/congestion_eco.rpt]
  set overflow [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  if {$overflow} {
    error "the incremental global route leaves $overflow overflowing gcells"
  }
}

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
# A routed database that kept markers would have the router spend every
# iteration on them again: the new nets then get two iterations only, and
# no antenna round.
set route_markers 0
if {[file exists $reports/route_drc.rpt]} {
  set file [open $reports/route_drc.rpt]
  set route_markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
set end_iteration [expr {$route_markers ? 2 : $route_end_iteration}]
set rounds [expr {$route_markers ? 0 : $route_antenna_rounds}]
set route_options [list -output_drc $reports/eco_drc.rpt -drc_report_iter_step 10 -verbose 1 \
  -droute_end_iter $end_iteration]
detailed_route {*}$route_options
finish_eco $rounds
