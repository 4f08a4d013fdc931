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
  # An earlier second pass left the first pass's report under its own name.
  if {[file exists $reports/route_drc_first.rpt]} {
    file rename -force $reports/route_drc_first.rpt $reports/route_drc.rpt
  }
  if {![file exists $out_dir/9_route_first.odb] || ![file exists $reports/route_drc.rpt] ||
      [file mtime $out_dir/9_route_first.odb] < [file mtime $out_dir/8_grt.odb]} {
    error "ROUTE_RESUME: no first pass on this global route"
  }
  load_closing 9_route_first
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
  # An earlier run's first-pass report would stand in for this one's when
  # the second pass resumes.
  file delete $reports/route_drc.rpt $reports/route_drc_first.rpt
  detailed_route {*}$route_options
  write_db $out_dir/9_route_first.odb
}
set first_markers [count_markers $reports/route_drc.rpt]

# A first pass that ends with markers is taken up again on its own wires,
# with the router's own schedule from the iteration after the first pass's
# last one to route_continue_iteration. Run as a new detailed_route, the
# router starts its schedule again at iteration 0, whose low marker costs
# took R18's tile from 644 markers to 639 in four iterations of about six
# minutes. Each step: window size in gcells, offset, maze iterations, and
# the costs of other nets' shapes, of markers and of fixed shapes, as
# multiples of the router's shape cost (8) and marker cost (32), the marker
# cost's decay, and the rip-up mode (0 markers only, 1 all nets in the
# window, 2 nets near markers, 3 unrouted nets only).
set route_schedule {
  15 {7 -5 8  2 1   4 0.95 0}   16 {7 -6 8  2 1   4 0.95 0}
  17 {7 -3 8  1 1   4 0.95 1}   18 {7  0 8  4 1   4 0.95 0}
  19 {7 -1 8  4 1   4 0.95 0}   20 {7 -2 8  4 1  10 0.95 0}
  21 {7 -3 8  4 1  10 0.95 0}   22 {7 -4 8  4 1  10 0.95 0}
  23 {7 -5 8  1 1  10 0.95 2}   24 {7 -6 8  4 1  10 0.95 0}
  25 {5 -2 8  1 1  10 0.95 1}   26 {7  0 8  8 2  10 0.95 0}
  27 {7 -1 8  8 2  10 0.95 0}   28 {7 -2 8  8 2  10 0.95 0}
  29 {7 -3 8  8 2  10 0.95 0}   30 {7 -4 8  1 1  50 0.95 2}
  31 {7 -5 8  8 2  50 0.95 0}   32 {7 -6 8  8 2  50 0.95 0}
  33 {3 -1 8  1 1  50 0.95 1}   34 {7  0 8 16 4  50 0.95 0}
  35 {7 -1 8 16 4  50 0.95 0}   36 {7 -2 8 16 4  50 0.95 0}
  37 {7 -3 8  1 1  50 0.95 2}   38 {7 -4 8 16 4  50 0.95 0}
  39 {7 -5 8 16 4  50 0.95 0}   40 {7 -6 8 16 4 100 0.99 0}
}
proc continue_route {first last report} {
  global route_schedule
  file delete $report
  detailed_route -single_step_dr -output_drc $report -verbose 1
  # A first step that routes only unrouted nets checks every window, so that
  # the router knows the markers: stepped without it, the schedule saw none
  # and ended at once.
  drt::step_dr 7 0 3 8 0 8 0.95 3 true
  puts "second pass: [detailed_route_num_drvs] markers found"
  for {set iteration $first} {$iteration <= $last} {incr iteration} {
    if {![dict exists $route_schedule $iteration]} {
      error "the second pass has no step for iteration $iteration"
    }
    lassign [dict get $route_schedule $iteration] size offset maze drc marker fixed decay ripup
    puts "second pass: iteration $iteration"
    drt::step_dr $size $offset $maze [expr {$drc * 8}] [expr {$marker * 32}] [expr {$fixed * 8}] \
      $decay $ripup false
    set left [detailed_route_num_drvs]
    puts "second pass: iteration $iteration leaves $left markers"
    if {!$left} {
      break
    }
  }
  drt::step_end
  if {![file exists $report]} {
    drt::check_drc -output_file $report
  }
}

# The second pass starts from the first pass's database in a session of its
# own, as ROUTE_RESUME=1 does. Stepped in the session that ran the first
# pass, its checking step found every marker twice (1,288 for R18's 644) and
# the schedule took another course (1,235 markers after iteration 15,
# against 591 from the database).
set second_pass [expr {$first_markers && [info exists route_continue_iteration] &&
                       $route_continue_iteration > $route_end_iteration}]
if {$second_pass && !$resume} {
  puts "detailed route: $first_markers markers after the first pass, second pass in a new session"
  set ::env(ROUTE_RESUME) 1
  set exe [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
  exec $exe -no_init -no_splash -threads $::env(THREADS) \
    -exit flow/scripts/detail_route.tcl >@ stdout 2>@ stderr
  exit 0
}

if {$second_pass} {
  puts "detailed route: $first_markers markers after the first pass, second pass"
  file rename -force $reports/route_drc.rpt $reports/route_drc_first.rpt
  continue_route [expr {$route_end_iteration + 1}] $route_continue_iteration $reports/route_drc.rpt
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
