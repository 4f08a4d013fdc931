# =============================================================================
# detail_route.tcl : detailed route and antenna rounds
# =============================================================================

source flow/scripts/common.tcl
source flow/scripts/closure.tcl

proc count_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $markers
}

# ROUTE_RESUME=1 takes the first pass from 9_route_first.odb of an earlier
# run of this stage on the same global route, and goes on from there.
set resume [expr {[info exists ::env(ROUTE_RESUME)] && $::env(ROUTE_RESUME) eq "1"}]
if {$resume} {
  if {![file exists $out_dir/9_route_first.odb] || ![file exists $reports/route_drc.rpt] ||
      [file mtime $out_dir/9_route_first.odb] < [file mtime $out_dir/8_grt.odb]} {
    error "ROUTE_RESUME: no first pass on this global route"
  }
  load_closing 9_route_first
  # An earlier second pass left the first pass's report under its own name.
  if {[file exists $reports/route_drc_first.rpt]} {
    file rename -force $reports/route_drc_first.rpt $reports/route_drc.rpt
  }
} else {
  load_closing 8_grt
  if {![grt::have_routes]} {
    error "8_grt.odb holds no global route"
  }
}

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
set route_options [list -output_drc $reports/route_drc.rpt -drc_report_iter_step 10 -verbose 1]

# A route that stalls ends at this iteration with its markers reported, so
# that the stage always leaves a database to read.
lappend route_options -droute_end_iter $route_end_iteration
if {!$resume} {
  file delete $reports/route_drc.rpt
  detailed_route {*}$route_options
  write_db $out_dir/9_route_first.odb
}
set first_markers [count_markers $reports/route_drc.rpt]

# A first pass that ends with markers is taken up again on its own wires:
# the router keeps the routed nets and works its schedule afresh from the
# markers. A level without route_continue_iteration gets no second pass.
if {$first_markers && [info exists route_continue_iteration] && $route_continue_iteration > 0} {
  puts "detailed route: $first_markers markers after the first pass, second pass"
  file rename -force $reports/route_drc.rpt $reports/route_drc_first.rpt
  detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 10 -verbose 1 \
    -droute_end_iter $route_continue_iteration
  set first_markers [count_markers $reports/route_drc.rpt]
}

# Long nets rerouted by the router can break the antenna rule again. Each
# round of repair costs another detailed route. A first pass that ended with
# markers gets no round: each would spend the iterations again on the same
# markers, and the antenna misses are reported instead.
set round 0
set rounds [expr {$first_markers ? 0 : $route_antenna_rounds}]
if {$first_markers} {
  puts "detailed route: $first_markers markers after the first pass, no antenna round"
}
while {$round < $rounds && [check_antennas]} {
  incr round
  puts "antenna round $round"
  repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
  global_connect
  detailed_route {*}$route_options
}
check_antennas -report_file $reports/antennas_route.txt

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
set markers [count_markers $reports/route_drc.rpt]
puts "detailed route: $markers markers, $round antenna rounds"
if {![design_is_routed]} {
  error "the detailed route leaves unrouted nets"
}

save_stage 9_route
