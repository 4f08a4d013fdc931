# =============================================================================
# floorplan.tcl : die, rows, tracks, macros and pins
# =============================================================================

source flow/scripts/common.tcl

read_views
read_verilog $out_dir/1_synth.v
link_design $design
read_constraints
check_constraints floorplan

# -----------------------------------------------------------------------------
# Die and rows
# -----------------------------------------------------------------------------
initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite

# Tracks on the cells' own grid, which the platform's tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

routing_setup

# -----------------------------------------------------------------------------
# Netlist clean-up
# -----------------------------------------------------------------------------
lassign [instance_counts] cells buffers area
puts "synthesized: $cells cells, $buffers buffers, [format %.0f $area] um2"

# Synthesis buffers only stand in for sizing that placement does better.
remove_buffers
repair_tie_fanout -separation 10 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 10 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

lassign [instance_counts] cells buffers area
set summary [open $reports/cells.txt w]
puts $summary "cells without synthesis buffers: $cells"
puts $summary "standard-cell area:              [format %.0f $area] um2"
close $summary
puts "after buffer removal: $cells cells, [format %.0f $area] um2"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
foreach {pattern x y orient} $macros {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances"
  }
  set inst [lindex $found 0]
  $inst setOrient $orient
  $inst setLocation 0 0
  set box [$inst getBBox]
  $inst setLocation [expr {round($x * $micron) - [$box xMin]}] [expr {round($y * $micron) - [$box yMin]}]
  $inst setPlacementStatus FIRM
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    error "macro [$inst getName] has no place in the floorplan"
  }
}
lassign $row_halo halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $row_min_width

foreach {x0 y0 x1 y1} $place_blockages {
  odb::dbBlockage_create $block [expr {round($x0 * $micron)}] [expr {round($y0 * $micron)}] \
    [expr {round($x1 * $micron)}] [expr {round($y1 * $micron)}]
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
source flow/scripts/pins.tcl

# -----------------------------------------------------------------------------
# Bit slices
# -----------------------------------------------------------------------------
if {[llength $slice_rules]} {
  source flow/scripts/slices.tcl
  report_slices
}

save_stage 2_floorplan
