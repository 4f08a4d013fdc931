# =============================================================================
# boundary.tcl : clock skew between a top's registers and its blocks'
# =============================================================================
# Needs blocks.tcl (block_inside) and the ECO's read_extracted.

# -----------------------------------------------------------------------------
# Clock skew across the block boundary
# -----------------------------------------------------------------------------

# The top's registers that exchange data with a block, as a dict of their
# clock pins' names to the block instances they exchange with: the worst
# path, early and late, to each endpoint through a block's pins, as the
# flat timing check finds its register pairs.
proc boundary_registers {} {
  global block_views
  set blocks {}
  foreach {block lef} $block_views {
    lappend blocks {*}[get_cells -quiet -filter "ref_name == $block"]
  }
  set names [lmap inst $blocks {get_full_name $inst}]
  set inputs {}
  set outputs {}
  foreach inst $blocks {
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin lib_pin_name] eq "clk"} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } else {
        lappend outputs $pin
      }
    }
  }
  # A path that ends at a block's input does not pass through it. Path ends
  # are valid only until the timer's next query, so each query's ends are
  # read before the next.
  set found {}
  foreach side {max min} {
    foreach through {-to -through} pins [list $inputs $outputs] {
      foreach end [find_timing_paths $through $pins -path_delay $side \
          -group_path_count 1000000 -endpoint_path_count 1] {
        if {![$end is_check]} {
          continue
        }
        set clock_path [$end target_clk_path]
        if {$clock_path eq "NULL"} {
          continue
        }
        set start [get_property $end startpoint]
        set start_inst [get_full_name [$start instance]]
        set capture [$clock_path pin]
        set capture_inst [get_full_name [$capture instance]]
        if {$start_inst in $names && $capture_inst ni $names} {
          dict set found [get_full_name $capture] $start_inst 1
        } elseif {$capture_inst in $names && $start_inst ni $names} {
          if {![get_property $start is_register_clock]} {
            set start [lindex [get_pins -quiet -of_objects [$start instance] -filter "is_register_clock == 1"] 0]
          }
          if {$start ne ""} {
            dict set found [get_full_name $start] $capture_inst 1
          }
        }
      }
    }
  }
  dict for {pin blocks} $found {
    dict set found $pin [dict keys $blocks]
  }
  return $found
}

# The clock tree below a net, as nodes (instances that pass the clock on)
# with their input pin and the registers' clock pins that they reach.
proc clock_tree_nodes {net {parent ""}} {
  set nodes {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set output ""
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "CLOCK"} {
        set output [$other getNet]
      }
    }
    if {[$master isSequential] && ![string match *lgcp* [$master getName]]} {
      # The timer's names carry no escapes.
      set name [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
      lappend sinks $name
      set ::clock_sink_iterms($name) $iterm
      continue
    }
    if {$output eq ""} {
      continue
    }
    set below [clock_tree_nodes $output [$inst getName]]
    lassign $below child_nodes child_sinks
    lappend nodes [list [$inst getName] $iterm $child_sinks]
    lappend nodes {*}$child_nodes
    lappend sinks {*}$child_sinks
  }
  return [list $nodes $sinks]
}

# A buffer between an instance's clock input and the net that drives it,
# placed at the pin: placed at a tile's origin, run R19's third top ECO put
# the tiles' delay buffers about 1,400 um from their clock pins.
proc delay_clock_input {iterm master name} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm X] connect $output
  $iterm disconnect
  $iterm connect $output
}

# Half-perimeter of a net's pins, in um.
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {![llength $xs]} {
    return 0.0
  }
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                 [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($micron)}]
}

# A buffer between a tree node's clock output and the net it drives, placed
# at the output pin.
proc delay_clock_output {iterm master name} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set input [odb::dbNet_create $block ${name}_in]
  $input setSigType CLOCK
  $iterm disconnect
  $iterm connect $input
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
}

# The clock output of a tree node
proc clock_output {inst} {
  foreach other [$inst getITerms] {
    if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "CLOCK"} {
      return $other
    }
  }
  return ""
}

# Clock arrival at each block's registers (pin plus the view's insertion
# delay) and at the top's boundary registers, at one corner, in ns.
proc boundary_arrivals {corner registers} {
  global block_views
  set latencies [dict get [::clock_arrival::latencies] clk]
  set top {}
  dict for {pin corners} $latencies {
    set name [get_full_name $pin]
    if {[dict exists $registers $name]} {
      dict set top $name [sta::time_sta_ui [dict get $corners $corner]]
    }
  }
  set blocks {}
  foreach {block lef} $block_views {
    set inside [block_inside [file rootname $lef]_$corner.lib]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq $block} {
        set vertex [lindex [[sta::find_pin [$inst getName]/clk] vertices] 0]
        set at [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise 1] clk $corner]]
        dict set blocks [$inst getName] [expr {$at + $inside}]
      }
    }
  }
  return [list $top $blocks]
}

# Brings the top's registers that exchange data with a block within window
# (ns) of the block's registers at the given corner, in three phases:
#
# 1. Late registers: the tree buffers above a boundary register that is
#    later than every block by more than the window are sized up one step a
#    round, where no boundary register below them is early. Sizing keeps
#    every net's pins, so the extracted parasitics stay valid. On R16's top
#    (run R19) the 76 larger buffers overlapped wires of nets that the ECO
#    does not route again, and its route kept 6 Metal1 markers beside them,
#    so the top leaves this phase out (resize 0).
# 2. Blocks: buffers between each block's branch buffer and its clock pin,
#    one a round, until the block is clocked within 0.6 step of the target,
#    the latest boundary register less the window. The trunk from the root
#    buffer to the branch buffers keeps its pins: run R19's first ECO put
#    the buffers ahead of the branch buffers, the trunk was routed again,
#    and its wire to one tile read 1.07 ns at slow against 0.40 before.
# 3. Early registers: a buffer at the highest tree node whose boundary
#    registers are all early by more than 0.6 step, ahead of it or after
#    it, whichever net is the shorter and spans at most max_span um, or
#    ahead of a register's clock pin, one a round.
#
# Nets whose pins change keep their extracted parasitics for the pins that
# stay (the new pin has no wire in them); new nets are estimated from the
# placement. Returns the number of buffers added and cells resized.
proc balance_boundary_clocks {corner window step master rounds {resize 1} {max_span 1e9}} {
  set registers [boundary_registers]
  puts [format "eco: %d top registers exchange data with the blocks" [dict size $registers]]
  set block [ord::get_db_block]
  set root [[$block findBTerm clk] getNet]
  set added 0
  set resized 0

  # 1. Late registers (resize 0 leaves them)
  for {set round 1} {$resize && $round <= $rounds} {incr round} {
    lassign [boundary_arrivals $corner $registers] top blocks
    # The blocks are only ever delayed, so a register is late against the
    # latest block.
    set early_edge [expr {[tcl::mathfunc::max {*}[dict values $blocks]] - $window}]
    set late_edge [expr {[tcl::mathfunc::max {*}[dict values $blocks]] + $window}]
    lassign [clock_tree_nodes $root] nodes
    set changed 0
    foreach node $nodes {
      lassign $node name iterm sinks
      set inst [$iterm getInst]
      set kind [[$inst getMaster] getName]
      if {![string match sg13g2_buf_* $kind]} {
        continue
      }
      set late 0
      set room 1e9
      foreach sink $sinks {
        if {[dict exists $top $sink]} {
          set at [dict get $top $sink]
          if {$at > $late_edge} {
            set late 1
          }
          set room [expr {min($room, $at - $early_edge)}]
        }
      }
      if {!$late || $room < $step} {
        continue
      }
      set bigger [next_size $kind 1]
      if {$bigger eq ""} {
        continue
      }
      # By the database, since the timer would read brackets in the name as
      # a pattern
      $inst swapMaster [[ord::get_db] findMaster $bigger]
      incr resized
      incr changed
      puts [format "eco: %s %s to %s (%d registers below)" $name $kind $bigger [llength $sinks]]
    }
    if {!$changed} {
      break
    }
  }

  # 2. Blocks
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [boundary_arrivals $corner $registers] top blocks
    set latest [tcl::mathfunc::max {*}[dict values $top]]
    set target [tcl::mathfunc::max {*}[dict values $blocks] [expr {$latest - $window}]]
    set inserted 0
    dict for {name at} $blocks {
      if {$target - $at >= 0.6 * $step} {
        # Each buffer drives the block's clock pin, as the branch buffer did,
        # and is of the branch buffer's size.
        set pin [[$block findInst $name] findITerm clk]
        set branch $master
        foreach other [[$pin getNet] getITerms] {
          if {[$other isOutputSignal]} {
            set branch [[[$other getInst] getMaster] getName]
          }
        }
        delay_clock_input $pin $branch skewbuf_[incr added]
        incr inserted
        puts [format "eco: %s clocked %.3f ns before the target %.3f ns: %s" $name [expr {$target - $at}] \
          $target skewbuf_$added]
      }
    }
    if {!$inserted} {
      break
    }
    estimate_parasitics -placement
    read_extracted
  }

  # 3. Early registers
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [boundary_arrivals $corner $registers] top blocks
    set latest [tcl::mathfunc::max {*}[dict values $top]]
    set target [tcl::mathfunc::max {*}[dict values $blocks] [expr {$latest - $window}]]
    set inserted 0
    lassign [clock_tree_nodes $root] nodes
    set taken {}
    set covered {}
    foreach node $nodes {
      lassign $node name iterm sinks
      set needs {}
      foreach sink $sinks {
        if {[dict exists $top $sink]} {
          lappend needs [expr {$target - $window - [dict get $top $sink]}]
        }
      }
      if {![llength $needs] || [tcl::mathfunc::min {*}$needs] < 0.6 * $step} {
        continue
      }
      # Nodes come before the nodes below them.
      if {[dict exists $covered [lindex $sinks 0]]} {
        continue
      }
      # The buffer goes on the side whose net is the shorter, and only where
      # that net spans at most max_span um: the ECO routes that net again,
      # and in run R19's fourth top ECO a leaf net of 0.197 pF routed again
      # to a buffer ahead of a clock gate read 0.387 pF (0.68 ns at slow).
      set output [clock_output [$iterm getInst]]
      set in_span [net_span [$iterm getNet]]
      set out_span [expr {$output eq "" ? 1e9 : [net_span [$output getNet]]}]
      if {min($in_span, $out_span) > $max_span} {
        continue
      }
      lappend taken [list {*}$node [expr {$out_span < $in_span ? $output : ""}]]
      foreach sink $sinks {
        dict set covered $sink 1
      }
    }
    foreach node $taken {
      lassign $node name iterm sinks output
      if {$output ne ""} {
        delay_clock_output $output $master skewbuf_[incr added]
      } else {
        delay_clock_input $iterm $master skewbuf_[incr added]
      }
      incr inserted
      puts [format "eco: %s (%d registers, %d at the boundary) delayed by %s" $name [llength $sinks] \
        [llength [lmap sink $sinks {expr {[dict exists $top $sink] ? 1 : [continue]}}]] skewbuf_$added]
    }
    dict for {sink at} $top {
      if {[dict exists $covered $sink] || $target - $window - $at < 0.6 * $step} {
        continue
      }
      if {![info exists ::clock_sink_iterms($sink)]} {
        error "no clock pin $sink on the tree from the clock port"
      }
      if {[net_span [$::clock_sink_iterms($sink) getNet]] > $max_span} {
        continue
      }
      delay_clock_input $::clock_sink_iterms($sink) $master skewbuf_[incr added]
      incr inserted
      puts [format "eco: %s %.3f ns early, delayed by %s" $sink [expr {$target - $window - $at}] skewbuf_$added]
    }
    if {!$inserted} {
      break
    }
    estimate_parasitics -placement
    read_extracted
  }

  lassign [boundary_arrivals $corner $registers] top blocks
  set ranked [lsort -real -stride 2 -index 1 $top]
  foreach {pin at} [concat [lrange $ranked 0 9] [lrange $ranked end-9 end]] {
    puts [format "eco: boundary register %s %.3f ns" $pin $at]
  }
  puts [format "eco: boundary registers %.3f to %.3f ns, blocks %s (%s), %d buffers, %d cells resized" \
    [lindex $ranked 1] [lindex $ranked end] \
    [join [lmap {name at} $blocks {format "%s %.3f" $name $at}] ", "] $corner $added $resized]

  # The top's own early registers follow the blocks' balance (a level that
  # sets eco_early_window).
  if {[info exists ::eco_early_window]} {
    incr added [balance_early_clocks $corner $::eco_early_window $step $master $rounds $max_span]
  }
  return [expr {$added + $resized}]
}

# -----------------------------------------------------------------------------
# Clock skew among the top's own registers
# -----------------------------------------------------------------------------

# Brings the top's registers that are clocked earlier than the mean of all
# the top's registers by more than window (ns) at the given corner within
# it: a buffer at the highest tree node whose registers are all early by
# more than 0.6 step, ahead of it or after it, whichever net is the shorter
# and spans at most max_span um, one a round. Sign-off holds the registers
# on port paths within 0.5 ns of their mean (with macros). In run R23 the
# 128 registers behind the vertex input's beat clock gate were clocked at
# 3.408 ns at slow against a mean of 3.985 ns, the rest between 3.7 and
# 4.26 ns. Returns the number of buffers added. balance_boundary_clocks
# calls it last.
proc balance_early_clocks {corner window step master rounds {max_span 1e9}} {
  set block [ord::get_db_block]
  set root [[$block findBTerm clk] getNet]
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [clock_tree_nodes $root] nodes sinks
    set arrivals {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
      set name [get_full_name $pin]
      if {[info exists ::clock_sink_iterms($name)] && $name in $sinks} {
        dict set arrivals $name [sta::time_sta_ui [dict get $corners $corner]]
      }
    }
    if {![dict size $arrivals]} {
      error "no register arrivals on the tree from the clock port"
    }
    set times [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set edge [expr {$mean - $window}]
    set covered {}
    set taken {}
    foreach node $nodes {
      lassign $node name iterm node_sinks
      set needs {}
      foreach sink $node_sinks {
        if {[dict exists $arrivals $sink]} {
          lappend needs [expr {$edge - [dict get $arrivals $sink]}]
        }
      }
      if {![llength $needs] || [tcl::mathfunc::min {*}$needs] < 0.6 * $step} {
        continue
      }
      # Nodes come before the nodes below them.
      if {[dict exists $covered [lindex $node_sinks 0]]} {
        continue
      }
      set output [clock_output [$iterm getInst]]
      set in_span [net_span [$iterm getNet]]
      set out_span [expr {$output eq "" ? 1e9 : [net_span [$output getNet]]}]
      if {min($in_span, $out_span) > $max_span} {
        continue
      }
      lappend taken [list $name $iterm $node_sinks [expr {$out_span < $in_span ? $output : ""}] \
        [tcl::mathfunc::min {*}$needs]]
      foreach sink $node_sinks {
        dict set covered $sink 1
      }
    }
    set earliest [tcl::mathfunc::min {*}$times]
    if {![llength $taken]} {
      break
    }
    foreach node $taken {
      lassign $node name iterm node_sinks output need
      if {$output ne ""} {
        delay_clock_output $output $master earlybuf_[incr added]
      } else {
        delay_clock_input $iterm $master earlybuf_[incr added]
      }
      puts [format "eco: %s (%d registers) %.3f ns before the mean %.3f ns less %.3f, delayed by %s" \
        $name [llength $node_sinks] $need $mean $window earlybuf_$added]
    }
    estimate_parasitics -placement
    read_extracted
  }
  # The last round's arrivals, unless the rounds ran out.
  puts [format "eco: top registers from %.3f ns, mean %.3f ns, at %s (window %.3f ns), %d buffers" \
    $earliest $mean $corner $window $added]
  return $added
}
