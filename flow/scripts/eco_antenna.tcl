# =============================================================================
# eco_antenna.tcl : diodes at gates near the antenna limit, after the ECO
# =============================================================================

source flow/scripts/common.tcl
source flow/scripts/closure.tcl
source flow/scripts/eco_antenna_procs.tcl

# check_antennas and repair_antennas pass a gate at a ratio just under the
# limit, and after the detailed route repair_antennas takes no margin. The
# GDS measures a little more metal than the flow's model does (gates at
# 199.58 to 199.80 in the flow read 200.4 to 203.4 on the GDS of run R25),
# and the flow does not count a macro pin's own metal. This round puts a
# diode beside each gate that comes within near_margin of the limit, with
# the pin's own metal counted for a macro, and routes the diodes' nets again.
# It runs before the hold round, which then times the nets as they end.
set near_margin 0.05

# The smallest cumulative limit of the routing layers (Metal1 to Metal5 in
# the technology LEF): a net whose metal over its smallest gate stays below
# this ratio, less the margin, cannot come near any limit.
set near_limit 200.0

proc macro_abstracts {} {
  set lefs {}
  foreach master $::macro_masters {
    lappend lefs $::kit_sram/lef/$master.lef
  }
  foreach {block lef} $::block_views {
    lappend lefs $lef
  }
  return [join $lefs]
}

# The gates near the limit on the database that is loaded, from a copy
# saved under the name given
proc find_near {name} {
  global out_dir reports near_margin near_limit
  write_db $out_dir/$name.odb
  set ::env(CANDIDATE_DB) $out_dir/$name.odb
  set ::env(CANDIDATE_RATIO) [expr {$near_limit * (1.0 - $near_margin)}]
  set ::env(CANDIDATE_LIST) $reports/antenna_candidates_$name.txt
  set ::env(LEF_ANTENNA_MACROS) [macro_abstracts]
  exec [info nameofexecutable] -python -no_init -no_splash flow/scripts/antenna_candidates.py \
    >@ stdout 2>@ stderr
  file delete $out_dir/$name.odb
  set near [near_limit_gates $near_margin $reports/antenna_candidates_$name.txt \
    $reports/antennas_near_$name.txt]
  set file [open $reports/antennas_near_$name.rpt w]
  puts $file [format "gate pins within %.0f%% of the antenna limit, with macro pins' own metal" \
    [expr {100 * $near_margin}]]
  dict for {pin ratio} $near {
    puts $file [format "%-60s %8.2f" $pin $ratio]
  }
  close $file
  puts [format "near-limit antennas: %d gate pins within %.0f%% of the limit (%s)" \
    [dict size $near] [expr {100 * $near_margin}] $name]
  return $near
}

# -----------------------------------------------------------------------------
# Antenna rounds and the end of the stage, in a session of their own as in
# the ECO (DRT-0352)
# -----------------------------------------------------------------------------
proc finish_near {} {
  global out_dir reports antenna_diode antenna_iterations antenna_ratio_margin route_options
  set round 0
  while {$round < $::route_antenna_rounds && [check_antennas]} {
    incr round
    puts "antenna round $round"
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
    global_connect
    detailed_route {*}$route_options
  }
  check_antennas -report_file $reports/antennas_eco_antenna.txt
  set file [open $reports/eco_antenna_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  puts "eco antenna route: $markers markers, $round antenna rounds"
  if {![design_is_routed]} {
    error "the antenna round leaves unrouted nets"
  }
  find_near 10_eco_antenna_after
  save_stage 10_eco
}

set route_options [list -output_drc $reports/eco_antenna_drc.rpt -drc_report_iter_step 10 -verbose 1 \
  -droute_end_iter $route_end_iteration]
if {[info exists ::env(NEAR_ANTENNA)]} {
  read_views
  read_db $out_dir/10_eco_antenna_routed.odb
  routing_setup
  finish_near
  exit
}

read_views
read_db $out_dir/10_eco.odb
routing_setup
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
foreach {layer adjustment x0 y0 x1 y1} $route_region_adjustment {
  set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer $layer -adjustment $adjustment
}

set near [find_near 10_eco_antenna_before]
if {![dict size $near]} {
  exit
}

# -----------------------------------------------------------------------------
# Diodes: beside the gate's cell, or beside a macro's pin as in blocks.tcl.
# Only the new diodes move in legalization, and only their nets are routed
# again.
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $antenna_diode]
set held [release_slices]
global_route -start_incremental

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set count 0
set touched [dict create]
dict for {pin ratio} $near {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    error "near-limit gate pin $pin not found"
  }
  set net [$iterm getNet]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[string match RM_IHPSG13_* [[$inst getMaster] getName]] ? \
      [$box yMin] - [$diode getHeight] : [$box yMax]}]
  } else {
    lassign [$inst getLocation] x y
  }
  set cell [odb::dbInst_create $block $diode "near_diode_[incr count]"]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  dict set touched [$net getName] $net
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
hold_slices $held
global_connect

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco antenna: $count diodes, [dict size $touched] nets rerouted"

file delete $reports/congestion_eco_antenna.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco_antenna.rpt
if {[file exists $reports/congestion_eco_antenna.rpt]} {
  set file [open $reports/congestion_eco_antenna.rpt]
  set overflow [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  if {$overflow} {
    error "the antenna round's incremental global route leaves $overflow overflowing gcells"
  }
}

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
detailed_route {*}$route_options
if {[check_antennas]} {
  write_db $out_dir/10_eco_antenna_routed.odb
  set ::env(NEAR_ANTENNA) 1
  exec [info nameofexecutable] -no_init -no_splash -threads $::env(THREADS) -exit [info script] \
    >@ stdout 2>@ stderr
  file delete $out_dir/10_eco_antenna_routed.odb
  exit
}
finish_near
