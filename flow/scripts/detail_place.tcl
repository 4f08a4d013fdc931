# =============================================================================
# detail_place.tcl : repair, legalization and placement reports
# =============================================================================

source flow/scripts/common.tcl
source flow/scripts/images.tcl
source flow/scripts/slices.tcl
source flow/scripts/crossings.tcl
load_stage 5_gpl

set_dont_use $synth_dont_use
estimate_parasitics -placement

# Flip-flops fixed in their bit slices may be resized and nudged during
# repair and legalization, and are fixed again afterwards.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    lappend held $inst
    $inst setPlacementStatus PLACED
  }
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Every port but the clocks gets a buffer of its own beside its pin, so that
# the outside sees one known load or driver.
buffer_ports -inputs -outputs
repair_design -slew_margin 10 -cap_margin 10

# Cells are legalized first, so that each lies on one side of a macro row.
if {[info exists cross_rows]} {
  detailed_placement
  repair_crossings place
  estimate_parasitics -placement
}
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp

# -----------------------------------------------------------------------------
# Legalization
# -----------------------------------------------------------------------------
detailed_placement
if {[info exists cross_rows]} {
  repair_crossings place_timing
}
optimize_mirroring
global_connect
check_placement -verbose -report_file_name $reports/placement_violations.txt
if {[info exists cross_rows]} {
  check_crossings place_timing
}
foreach inst $held {
  $inst setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -placement
check_constraints place
report_timing_summary place
report_utilization place

write_picture place
save_stage 6_place

# Congestion estimate, after the checkpoint: a slow global route loses nothing.
if {$congestion_map} {
  report_congestion place
  write_picture congestion $reports/congestion_place.rpt
}
