# =============================================================================
# cts.tcl : clock tree and timing repair at both corners
# =============================================================================

source flow/scripts/common.tcl
source flow/scripts/closure.tcl
if {[info exists cts_late_macros]} {
  source flow/scripts/blocks.tcl
}
if {[info exists cross_rows]} {
  source flow/scripts/crossings.tcl
}

read_views $closing_corners
read_db $out_dir/6_place.odb
read_constraints
routing_setup
set_dont_use $synth_dont_use

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# No wider rules on the tree's nets: the global router drops them one net at
# a time on overflow, and restarts its iterations after each.
repair_clock_inverters
if {[info exists cts_late_macros]} {
  set late_clocks [detach_macro_clocks $cts_late_macros]
}
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_buffers -root_buf $cts_root_buffer
if {[info exists cts_late_macros]} {
  attach_macro_clocks $late_clocks $cts_cluster_size
}

# Liberty's fanout limit of 8 binds the tree too, but the tree builder gave
# some branch buffers 16 loads (run R14 at the top: the drain's write clock
# and the vertex input's beat clock). The loads of each such buffer are
# split by x into groups of at most cts_cluster_size, each group behind a
# copy of the buffer placed at its centre.
proc split_wide_clock_nets {limit} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf} [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [set net [$output getNet]] eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list {*}[[$iterm getInst] getLocation] $iterm]
      }
    }
    if {[llength $loads] <= $limit} {
      continue
    }
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {int(ceil([llength $loads] / double($limit)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    set master [$inst getMaster]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set x 0
      set y 0
      foreach item $group {
        incr x [lindex $item 0]
        incr y [lindex $item 1]
      }
      set name clkbuf_split_[incr count]
      set split [odb::dbInst_create $block $master $name]
      $split setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $split setPlacementStatus PLACED
      [$split findITerm A] connect $net
      set branch [odb::dbNet_create $block ${name}_net]
      $branch setSigType CLOCK
      [$split findITerm X] connect $branch
      foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $branch
      }
    }
  }
  puts "clock tree: $count buffers added below branches wider than $limit"
}
split_wide_clock_nets $cts_cluster_size

# The port budgets now follow the mean arrival of the tree.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_tree cts_tree
report_closing cts_tree placement

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
set held [release_slices]

# The fanout trees of the ports that reach every flip-flop are built of the
# weakest buffer, and the gating check at the clock gates, which are clocked
# ahead of their registers, then fails from scan enable. Every buffer of
# these trees is raised to port_tree_buffer.
set block [ord::get_db_block]
foreach port $port_trees {
  set queue [list [[$block findBTerm $port] getNet]]
  set resized 0
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf_* $master]} {
        continue
      }
      if {$master ne $port_tree_buffer} {
        replace_cell [$inst getName] $port_tree_buffer
        incr resized
      }
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend queue $output
      }
    }
  }
  puts "$port: $resized tree buffers resized"
}

# The tree stays where it is first legalized, so that later legalization
# moves no clock buffer and the skew found here holds.
detailed_placement
set tree {}
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf|delaybuf|clkload)} [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    lappend tree $inst
    $inst setPlacementStatus FIRM
  }
}
puts "clock tree: [llength $tree] cells fixed"

# A second round mends what legalization of the first one lost.
foreach round {1 2} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100
  repair_timing -hold -hold_margin $repair_hold_margin
  detailed_placement
}

# -----------------------------------------------------------------------------
# Legalization
# -----------------------------------------------------------------------------
if {[info exists cross_rows]} {
  repair_crossings cts
  check_crossings cts
}
optimize_mirroring
global_connect
check_placement -verbose -report_file_name $reports/placement_violations_cts.txt
hold_slices $held

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -placement
check_constraints cts
report_clock_tree cts
if {[info exists cts_late_macros]} {
  report_block_clocks cts
}
report_closing cts placement
report_utilization cts

save_stage 7_cts
