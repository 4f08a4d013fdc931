# =============================================================================
# global_route.tcl : global route, repair and antennas
# =============================================================================

source flow/scripts/common.tcl
source flow/scripts/closure.tcl
source flow/scripts/images.tcl
source flow/scripts/slices.tcl
load_closing 7_cts
set_dont_use $synth_dont_use

if {[info exists cross_rows]} {
  source flow/scripts/crossings.tcl
}

# A hardened block's abstract carries no antenna values, so its pins get
# diodes of their own before routing.
if {[info exists block_diodes] && $block_diodes} {
  source flow/scripts/blocks.tcl
  place_block_diodes $antenna_diode
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# Each overflowing gcell is one marker in the congestion report, which is
# written only when there is overflow.
proc check_overflow {report} {
  global route_overflow_limit out_dir
  set overflow 0
  if {[file exists $report]} {
    set file [open $report]
    set overflow [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  puts "global route: $overflow overflowing gcells"
  if {$overflow > $route_overflow_limit} {
    write_picture [file rootname [file tail $report]] $report
    write_db $out_dir/8_grt_congested.odb
    error "global route leaves $overflow overflowing gcells (limit $route_overflow_limit)"
  }
}

# The router writes every later congestion report under the name given to
# the session's first global route, whatever a later call names (run R15's
# top: three incremental routes warned of congestion and wrote no report
# under their own names, so their check read no overflow). The first name
# is therefore cleared before each later route, and what the route wrote
# there is moved to the later name and counted.
proc end_incremental_route {report} {
  global reports
  file delete $report $reports/congestion_grt.rpt
  global_route -end_incremental -allow_congestion -congestion_report_file $report
  if {[file exists $reports/congestion_grt.rpt] && ![file exists $report]} {
    file rename $reports/congestion_grt.rpt $report
  }
  check_overflow $report
}

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
file delete {*}[glob -nocomplain $reports/congestion_grt*.rpt]
global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $reports/congestion_grt.rpt -verbose
check_overflow $reports/congestion_grt.rpt

estimate_parasitics -global_routing
report_closing grt_route global-route

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Routed detours lengthen the nets between the slice columns well beyond
# their placed estimate, so slew, capacitance and timing are repaired again
# on the routed parasitics. Moved cells are routed again incrementally, and
# in a crowded region those new routes can detour further than the ones
# that were repaired.
if {$route_repair} {
  set held [release_slices]
  set margin 10
  if {[info exists route_limit_margin]} {
    set margin $route_limit_margin
  }
  repair_design -slew_margin $margin -cap_margin $margin
  global_route -start_incremental
  detailed_placement
  if {[info exists cross_rows]} {
    repair_crossings grt_design
  }
  end_incremental_route $reports/congestion_grt_design.rpt

  # Legalizing the first round's buffers costs up to 0.2 ns on the paths
  # between the slice columns, so later rounds repair what it lost. The
  # setup margin, where set, applies from the routing stages on.
  set setup_margin $repair_setup_margin
  if {[info exists route_setup_margin]} {
    set setup_margin $route_setup_margin
  }
  for {set round 1} {$round <= $route_repair} {incr round} {
    estimate_parasitics -global_routing
    if {[info exists route_round_design] && $route_round_design} {
      repair_design -slew_margin $margin -cap_margin $margin
    }
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    repair_timing -hold -hold_margin $repair_hold_margin
    global_route -start_incremental
    detailed_placement
    if {[info exists cross_rows]} {
      repair_crossings grt_timing_$round
    }
    end_incremental_route $reports/congestion_grt_timing_$round.rpt
  }
  hold_slices $held

  estimate_parasitics -global_routing
  report_closing grt global-route
}

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

# The padding only spreads the placement. Diodes and fill may take the free
# sites, and the placement check would count them as faults.
if {[info exists place_padding_masters]} {
  set_placement_padding -masters $place_padding_masters -right 0
}
pad_cones 0
file delete $reports/congestion_grt_antennas.rpt $reports/congestion_grt.rpt
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin -allow_congestion
if {[file exists $reports/congestion_grt.rpt]} {
  file rename $reports/congestion_grt.rpt $reports/congestion_grt_antennas.rpt
}
check_overflow $reports/congestion_grt_antennas.rpt
global_connect
check_placement -verbose -report_file_name $reports/placement_violations_grt.txt
check_antennas -report_file $reports/antennas_grt.txt

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_closing grt_antennas global-route
report_utilization grt

save_stage 8_grt
