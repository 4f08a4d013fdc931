# =============================================================================
# blocks.tcl : clock and antenna care of hardened blocks and SRAMs
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks of the macros and blocks
# -----------------------------------------------------------------------------

# Clock pins of the given SRAMs and blocks, taken off their nets while the
# registers' tree is built, as {pin net} pairs.
proc detach_macro_clocks {masters} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {A_CLK clk} && [$iterm getNet] ne "NULL"} {
        lappend detached [list $iterm [$iterm getNet]]
        $iterm disconnect
      }
    }
  }
  puts "clock tree: [llength $detached] macro and block clock pins held back"
  return $detached
}

# Leaf nets of the tree below a net: nets that drive a register's clock pin.
proc tree_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(clkbuf|delaybuf)} [$inst getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Nets one level above the leaves: nets that drive a leaf net's buffer.
proc tree_parents {root} {
  set leaves [tree_leaves $root]
  set parents {}
  foreach leaf $leaves {
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set input [[$iterm getInst] findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL" && [$input getNet] ni $parents} {
          lappend parents [$input getNet]
        }
      }
    }
  }
  return $parents
}

# Each SRAM's clock pin gets a buffer of its own beside the pin, on the
# nearest net one level above the registers' leaves that has a load to
# spare, so that the buffer stands level with the leaf buffers and the SRAM
# is clocked with the registers. Tied to the leaf net directly, the pins
# lay 75 to 740 um from their drivers, and once Metal5's capacitance was
# fitted to the extraction one read a 2.08 ns slew and a 2.5 ns hold time
# at the slow corner (-1.923 ns hold). Behind a buffer on a leaf net they
# were clocked one buffer after the registers: in run R22 a drain buffer's
# buffer sat on a leaf 316 um away, and its read path, whose clock-to-output
# is 5.7 ns at slow, missed setup by 0.509 ns at the global route.
proc attach_sram_clocks {detached fanout_limit} {
  set index 0
  foreach item $detached {
    lassign $item pin root
    if {[[$pin getMTerm] getName] ne "A_CLK"} {
      continue
    }
    set box [$pin getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach net [tree_parents $root] {
      set loads [expr {[llength [$net getITerms]] - 1}]
      if {$loads >= $fanout_limit} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lassign [[$iterm getInst] getLocation] x y
          set distance [expr {abs($x - $px) + abs($y - $py)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
          }
        }
      }
    }
    if {$best eq ""} {
      error "no net of [$root getName] can take [[$pin getInst] getName]"
    }
    set branch [place_clock_buffer clkbuf_sram_[incr index] $::cts_sram_buffer [lindex $best 1] $px $py]
    $pin connect $branch
    puts [format "clock tree: %s behind a buffer on %s, %.0f um away" [[$pin getInst] getName] \
      [[lindex $best 1] getName] [expr {[lindex $best 0] / 1000.0}]]
  }
}

proc place_clock_buffer {name master net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

# The blocks' clock pins get a tree of their own from the clock port: a root
# buffer in the spine above the middle of the blocks, and a buffer beside
# each block's pin, so that the tree's delay is that of its cells at every
# corner rather than that of the long trunk.
proc build_block_tree {detached buffer} {
  set pins {}
  set root ""
  foreach item $detached {
    lassign $item pin net
    if {[[$pin getMTerm] getName] eq "clk"} {
      set box [$pin getBBox]
      lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMax] $pin]
      set root $net
    }
  }
  set pins [lsort -integer -index 0 $pins]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set y [expr {[lindex $pins 0 1] + 40 * $micron}]
  set x_mid [expr {([lindex $pins 0 0] + [lindex $pins end 0]) / 2}]
  set trunk [place_clock_buffer clkbuf_blocks_root $buffer $root $x_mid $y]
  set index 0
  foreach item $pins {
    lassign $item x pin_y pin
    set branch [place_clock_buffer clkbuf_blocks_[incr index] $buffer $trunk $x [expr {$pin_y + 5 * $micron}]]
    $pin connect $branch
  }
  puts "clock tree: [llength $pins] block clock pins on a tree of [expr {$index + 1}] buffers"
  return $root
}

# -----------------------------------------------------------------------------
# Clock arrival at the blocks
# -----------------------------------------------------------------------------

# Insertion delay inside a block, from its Liberty: the clock pin's
# min_clock_tree_path and max_clock_tree_path, each the mean of rise and fall.
proc block_insertion {lib pin} {
  set file [open $lib]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "$lib has no pin $pin"
  }
  set result {}
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
    if {$at < 0} {
      error "$lib gives no ${kind}_clock_tree_path on $pin"
    }
    regexp {cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} [string range $text $at end] -> rise
    regexp {cell_fall\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} [string range $text $at end] -> fall
    lappend result [expr {($rise + $fall) / 2.0}]
  }
  return $result
}

# The block's registers are clocked this long after its pin. A view written
# before the block's tree has an ideal clock, gives no earliest path
# (min_clock_tree_path of zero), and its arcs count from the pin.
proc block_inside {lib} {
  lassign [block_insertion $lib clk] inside_min inside_max
  if {$inside_min <= 0.0} {
    return 0.0
  }
  return [expr {($inside_min + $inside_max) / 2.0}]
}

# The clock at each block's pin plus the block's insertion delay, against the
# arrival at the top's own registers, at every corner.
proc report_block_clocks {name} {
  global reports block_views closing_corners
  set file [open $reports/block_clocks_$name.txt w]
  set arrivals [::clock_arrival::latencies]
  foreach corner $closing_corners {
    set times {}
    dict for {pin corners} [dict get $arrivals clk] {
      if {![regexp {/(A_CLK|clk)$} [get_full_name $pin]]} {
        lappend times [dict get $corners $corner]
      }
    }
    set times [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $file [format "%-5s top registers %5d: earliest %6.3f  mean %6.3f  latest %6.3f ns" $corner \
      [llength $times] [sta::time_sta_ui [lindex $times 0]] [sta::time_sta_ui $mean] [sta::time_sta_ui [lindex $times end]]]
    foreach {block lef} $block_views {
      lassign [block_insertion [file rootname $lef]_$corner.lib clk] inside_min inside_max
      set inside [block_inside [file rootname $lef]_$corner.lib]
      foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $block} {
          continue
        }
        set vertex [lindex [[sta::find_pin [$inst getName]/clk] vertices] 0]
        set at [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise 1] clk $corner]]
        puts $file [format "%-5s %-8s clk pin %6.3f + inside %6.3f (%.3f to %.3f) = %6.3f ns, %+6.3f ns from the top's mean" \
          $corner [$inst getName] $at $inside $inside_min $inside_max [expr {$at + $inside}] \
          [expr {$at + $inside - [sta::time_sta_ui $mean]}]]
      }
    }
  }
  close $file
}

# Mean clock arrival at the top's registers, and at the blocks' registers
# (pin plus insertion delay), at one corner, in the session's time unit.
proc block_clock_offset {corner} {
  global block_views
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    if {![regexp {/(A_CLK|clk)$} [get_full_name $pin]]} {
      lappend times [dict get $corners $corner]
    }
  }
  set top [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set blocks {}
  foreach {block lef} $block_views {
    set inside [sta::time_ui_sta [block_inside [file rootname $lef]_$corner.lib]]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq $block} {
        set vertex [lindex [[sta::find_pin [$inst getName]/clk] vertices] 0]
        lappend blocks [expr {[dict get [::clock_arrival::at_vertex $vertex rise 1] clk $corner] + $inside}]
      }
    }
  }
  return [list $top [expr {[tcl::mathop::+ {*}$blocks] / [llength $blocks]}]]
}

# A chain of buffers from the port delays whichever tree is early, the
# registers' or the blocks', until the top's registers are clocked with the
# blocks' own at the given corner.
proc balance_block_clocks {root corner buffer} {
  set_propagated_clock [all_clocks]
  set step_delay 0
  set side ""
  for {set count 0} {$count < 60} {incr count} {
    estimate_parasitics -placement
    lassign [block_clock_offset $corner] top blocks
    set late [expr {$blocks - $top}]
    if {$side eq ""} {
      set side [expr {$late > 0 ? "registers" : "blocks"}]
      set first [expr {abs($late)}]
    }
    set left [expr {$side eq "registers" ? $late : -$late}]
    if {$count > 0} {
      set step_delay [expr {($first - $left) / double($count)}]
    }
    if {$left <= $step_delay / 2} {
      break
    }

    # One more buffer between the port and the early tree
    set loads {}
    foreach iterm [$root getITerms] {
      set blocks_root [regexp {^(clkbuf_blocks_root|delaybuf_blocks_)} [[$iterm getInst] getName]]
      if {[$iterm isInputSignal] && $blocks_root == ($side eq "blocks")} {
        lappend loads $iterm
      }
    }
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    set chain [place_clock_buffer delaybuf_${side}_$count $buffer $root $x $y]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $chain
    }
  }
  puts [format "clock tree: %d buffers ahead of the %s' tree, top %.3f ns, blocks %.3f ns (%s)" \
    $count $side [sta::time_sta_ui $top] [sta::time_sta_ui $blocks] $corner]
}

# After the registers' tree: the blocks' tree, the SRAMs on the registers'
# leaves, and the delay that brings the registers to the blocks' arrival.
proc attach_macro_clocks {detached fanout_limit} {
  global cts_root_buffer
  set root [build_block_tree $detached $cts_root_buffer]
  attach_sram_clocks $detached $fanout_limit
  balance_block_clocks $root slow $cts_root_buffer
}

# -----------------------------------------------------------------------------
# Antenna diodes
# -----------------------------------------------------------------------------

# The GDS counts the metal and gates inside the blocks and SRAMs, which
# check_antennas does not see. A diode goes beside each input of a block or
# SRAM and beside each gate that a block drives. An SRAM input tied by a tie
# cell gets none, since the tie's own diffusion joins it on Metal1.
proc place_block_diodes {diode} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set sram [string match RM_IHPSG13_* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set targets {}
      if {[$iterm isInputSignal] && !($sram && [tied_net $net])} {
        set box [$iterm getBBox]
        set y [expr {$sram ? [$box yMin] - [$master getHeight] : [$box yMax]}]
        lappend targets [list [expr {([$box xMin] + [$box xMax]) / 2}] $y]
      } elseif {[$iterm isOutputSignal] && !$sram} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            lappend targets [[$load getInst] getLocation]
          }
        }
      }
      foreach target $targets {
        lassign $target x y
        set cell [odb::dbInst_create $block $master "block_diode_[incr count]"]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
      }
    }
  }
  puts "antennas: $count diodes beside the blocks' and SRAMs' pins"
  return $count
}

proc tied_net {net} {
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

