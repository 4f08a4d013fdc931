# =============================================================================
# eco_hold.tcl : hold repair after the ECO's route
# =============================================================================

source flow/scripts/common.tcl
source flow/scripts/closure.tcl

# The ECO times the nets that it leaves alone on their extraction from
# before its route, but its detailed route and antenna rounds may lay some
# of them again, and a shorter route loses hold (83 ps at an SRAM's data
# pin in run R25). This round extracts the ECO's database again and
# repairs hold with delay buffers wherever an endpoint misses it.

# -----------------------------------------------------------------------------
# Extraction and antenna rounds
# -----------------------------------------------------------------------------

# Both run in sessions of their own, as in the ECO (DRT-1010, DRT-0352).
if {[info exists ::env(HOLD_EXTRACT)]} {
  read_views
  read_db $out_dir/10_eco.odb
  extract_corners $out_dir/10_eco_hold_before
  file delete $design.totCap
  exit
}

proc finish_hold {} {
  global out_dir reports antenna_diode antenna_iterations antenna_ratio_margin route_options
  set round 0
  while {$round < $::route_antenna_rounds && [check_antennas]} {
    incr round
    puts "antenna round $round"
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
    global_connect
    detailed_route {*}$route_options
  }
  check_antennas -report_file $reports/antennas_eco_hold.txt
  set file [open $reports/eco_hold_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  puts "eco hold route: $markers markers, $round antenna rounds"
  if {![design_is_routed]} {
    error "the hold round leaves unrouted nets"
  }
  save_stage 10_eco
}

set route_options [list -output_drc $reports/eco_hold_drc.rpt -drc_report_iter_step 10 -verbose 1 \
  -droute_end_iter $route_end_iteration]
if {[info exists ::env(HOLD_ANTENNA)]} {
  read_views
  read_db $out_dir/10_eco_hold_routed.odb
  routing_setup
  finish_hold
  exit
}

set ::env(HOLD_EXTRACT) 1
exec [info nameofexecutable] -no_init -no_splash -threads $::env(THREADS) -exit [info script] \
  >@ stdout 2>@ stderr
unset ::env(HOLD_EXTRACT)

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------
read_views $closing_corners
read_db $out_dir/10_eco.odb
set_dont_use $synth_dont_use
set_rc
estimate_parasitics -placement
set ::clock_tree_built 1
read_corner_spefs $out_dir/10_eco_hold_before
read_constraints
read_corner_spefs $out_dir/10_eco_hold_before
routing_setup
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
foreach {layer adjustment x0 y0 x1 y1} $route_region_adjustment {
  set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer $layer -adjustment $adjustment
}
report_closing eco_hold_before extracted

set worst 1e9
foreach corner $closing_corners {
  set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]])}]
}
if {$worst >= 0} {
  puts [format "eco hold: worst hold %.3f ns, nothing to repair" $worst]
  exit
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Only new and resized cells move in legalization, and only their nets are
# routed again.
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set held [release_slices]
global_route -start_incremental
repair_timing -hold -hold_margin $repair_hold_margin

set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
hold_slices $held
global_connect

set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco hold: [llength $changed] cells added or resized, [dict size $touched] nets rerouted"

file delete $reports/congestion_eco_hold.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco_hold.rpt
if {[file exists $reports/congestion_eco_hold.rpt]} {
  set file [open $reports/congestion_eco_hold.rpt]
  set overflow [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  if {$overflow} {
    error "the hold round's incremental global route leaves $overflow overflowing gcells"
  }
}

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
detailed_route {*}$route_options
if {[check_antennas]} {
  write_db $out_dir/10_eco_hold_routed.odb
  set ::env(HOLD_ANTENNA) 1
  exec [info nameofexecutable] -no_init -no_splash -threads $::env(THREADS) -exit [info script] \
    >@ stdout 2>@ stderr
  file delete $out_dir/10_eco_hold_routed.odb
  exit
}
finish_hold
