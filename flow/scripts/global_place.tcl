# =============================================================================
# global_place.tcl : global placement and scan stitching
# =============================================================================

source flow/scripts/common.tcl
source flow/scripts/stitch.tcl
load_stage 4_pdn

set_dont_use $synth_dont_use

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set options [list -density $place_density]
if {$place_timing} {
  lappend options -timing_driven
}
if {$place_routability} {
  lappend options -routability_driven
}

# Bit slices: a first placement shows where each flip-flop wants to be; they
# are then fixed inside their columns and the rest is placed around them.
if {[llength $slice_rules]} {
  source flow/scripts/slices.tcl
  global_placement -density $place_density
  fix_slices
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isFixed]} {
      $inst setPlacementStatus NONE
    }
  }
}
# Partial blockages cap the cell density of a box in the global placement,
# as x0 y0 x1 y1 and the largest share of the box's area in percent.
if {[info exists place_partial_blockages]} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  foreach {x0 y0 x1 y1 percent} $place_partial_blockages {
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $micron)}] [expr {round($y0 * $micron)}] \
      [expr {round($x1 * $micron)}] [expr {round($y1 * $micron)}]]
    $blockage setMaxDensity $percent
    lappend partial_blockages $blockage
  }
}
global_placement {*}$options
# The blockages serve the global placement only; legalization and the
# later stages do not see them.
if {[info exists partial_blockages]} {
  foreach blockage $partial_blockages {
    odb::dbBlockage_destroy $blockage
  }
}

# -----------------------------------------------------------------------------
# Tie cells
# -----------------------------------------------------------------------------

# The tie fanout repair gives every load a tie cell of its own, which costs
# 7 um2 for each flip-flop without a reset. Loads within a 30 um square share
# one tie, eight at most.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set groups [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_tiehi sg13g2_tielo}} {
    continue
  }
  lassign [$inst getLocation] x y
  set key [list $master [expr {$x / (30 * $micron)}] [expr {$y / (30 * $micron)}]]
  dict lappend groups $key $inst
}
set removed 0
dict for {key ties} $groups {
  set pin [expr {[lindex $key 0] eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]
  set kept ""
  set loads 0
  foreach tie $ties {
    set output [$tie findITerm $pin]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $output} {
        lappend sinks $iterm
      }
    }
    if {$kept eq "" || $loads + [llength $sinks] > 8} {
      set kept $net
      set loads [llength $sinks]
      continue
    }
    foreach sink $sinks {
      $sink disconnect
      $sink connect $kept
    }
    incr loads [llength $sinks]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "tie cells merged: $removed removed"

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
stitch_chains
global_connect

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -placement
check_constraints gpl
report_timing_summary gpl

save_stage 5_gpl
