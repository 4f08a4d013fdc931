# =============================================================================
# stitch.tcl : scan chains stitched by location
# =============================================================================

# The clock port behind a flip-flop, through clock gates, buffers and inverters.
proc clock_source {inst} {
  set pin [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set gate [$driver getInst]
    set pin ""
    foreach name {CLK A} {
      set candidate [$gate findITerm $name]
      if {$candidate ne "NULL"} {
        set pin $candidate
        break
      }
    }
    if {$pin eq ""} {
      return ""
    }
  }
  return ""
}

proc output_net {inst} {
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

# Serpentine order: rows of flip-flops bottom to top, alternating direction.
proc snake_order {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend keyed [list $inst $x $y]
  }
  set rows [dict create]
  foreach item [lsort -integer -index 2 $keyed] {
    dict lappend rows [lindex $item 2] $item
  }
  set order {}
  set flip 0
  foreach y [lsort -integer [dict keys $rows]] {
    set row [lsort -integer -index 1 [dict get $rows $y]]
    if {$flip} {
      set row [lreverse $row]
    }
    set flip [expr {!$flip}]
    foreach item $row {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return $bterm
}

# Drive an output port through a buffer from the given net, dropping whatever
# tied the port off.
proc drive_port {bterm net near} {
  set block [ord::get_db_block]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set ties {}
    set others 0
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        lappend ties $inst
      } else {
        incr others
      }
    }
    if {!$others && ![llength [$old getBTerms]]} {
      foreach inst $ties {
        odb::dbInst_destroy $inst
      }
      odb::dbNet_destroy $old
    }
  }

  # Names without brackets: scan_out[4]_buffer came out of the SPEF as
  # scan_out\[4\]_buffer, which sign-off's power check could not match to
  # the netlist (run R13).
  set name [string map {[ _ ] {}} [$bterm getName]]
  set port_net [odb::dbNet_create $block "${name}_port"]
  $bterm connect $port_net
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set buffer [odb::dbInst_create $block $master "${name}_buffer"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  lassign [$near getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach iterm [$buffer getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER"} {
      $iterm connect [$block findNet VDD]
    } elseif {$type eq "GROUND"} {
      $iterm connect [$block findNet VSS]
    }
  }
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------
proc stitch_chains {} {
  global scan_domains scan_in_port scan_out_port scan_first_stage reports
  set block [ord::get_db_block]

  set domains [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
      continue
    }
    set source [clock_source $inst]
    if {![dict exists $scan_domains $source]} {
      error "flip-flop [$inst getName] is clocked from '$source', which has no scan chain"
    }
    dict lappend domains $source $inst
  }

  set file [open $reports/scan_chains.txt w]
  dict for {source chains} $scan_domains {
    if {![dict exists $domains $source]} {
      error "no flip-flops on clock $source"
    }
    set order [snake_order [dict get $domains $source]]
    set total [llength $order]
    set count [llength $chains]
    set start 0
    foreach chain $chains {
      set length [expr {($total - $start) / $count}]
      incr count -1
      set members [lrange $order $start [expr {$start + $length - 1}]]
      incr start $length

      # A chain must not end on a synchronizer's first stage.
      set last [expr {[llength $members] - 1}]
      for {set turn 0} {$turn < $last} {incr turn} {
        set tail [lindex $members end]
        if {![string match $scan_first_stage [string map {\\ ""} [$tail getName]]]} {
          break
        }
        set members [linsert [lrange $members 0 end-1] 0 $tail]
      }

      set previous [[port_net $scan_in_port\[$chain\]] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "${scan_in_port}_$chain"]
        [port_net $scan_in_port\[$chain\]] connect $previous
      }
      foreach inst $members {
        set pin [$inst findITerm SCD]
        if {[$pin getNet] ne "NULL"} {
          $pin disconnect
        }
        $pin connect $previous
        set previous [output_net $inst]
      }
      drive_port [port_net $scan_out_port\[$chain\]] $previous [lindex $members end]
      puts $file [format "chain %d  clock %-5s  %5d flip-flops  first %s  last %s" $chain $source \
        [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
    }
  }
  close $file
}
