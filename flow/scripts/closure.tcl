# =============================================================================
# closure.tcl : loading and reports after the clock tree
# =============================================================================

# Both corners, with the port budgets taken against the built tree, and the
# routing stages' layer adjustments. The budgets name the register nearest
# the mean clock arrival, so parasitics are estimated before the SDC is read.
proc load_closing {stage} {
  global out_dir platform closing_corners
  read_views $closing_corners
  read_db $out_dir/$stage.odb
  set_rc
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_constraints
  routing_setup
  foreach {layer adjustment} $::route_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  foreach {layer adjustment x0 y0 x1 y1} $::route_region_adjustment {
    set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer $layer -adjustment $adjustment
  }
}

# Placed flip-flops in their bit slices are FIRM. Repair may resize and move
# them, and they are fixed again after legalization. The clock tree is FIRM
# as well, and stays.
proc release_slices {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
      lappend held $inst
      $inst setPlacementStatus PLACED
    }
  }
  return $held
}

proc hold_slices {held} {
  foreach inst $held {
    $inst setPlacementStatus FIRM
  }
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

# Worst and total slack for setup and hold at every corner, the worst paths,
# and the electrical limits. The summary also goes to the log.
proc report_closing {name parasitics} {
  global reports closing_corners
  sta::redirect_file_begin $reports/timing_$name.txt
  foreach corner $closing_corners {
    foreach {side title} {max setup min hold} {
      puts "worst $title paths, $corner corner, $parasitics parasitics"
      report_checks -path_delay $side -scenes $corner -group_path_count 5 -sort_by_slack \
        -format full_clock_expanded -fields {slew cap fanout} -digits 3
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_file_end

  set lines [list [format "%-8s %-6s %10s %10s" corner check "WNS (ns)" "TNS (ns)"]]
  foreach corner $closing_corners {
    set scene [sta::find_scene $corner]
    foreach {side title} {max setup min hold} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      lappend lines [format "%-8s %-6s %10.3f %10.3f" $corner $title $worst $total]
    }
  }
  lappend lines "failing endpoints: setup [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"
  lappend lines "limit violations: slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count], fanout [sta::max_fanout_violation_count]"
  set file [open $reports/slack_$name.txt w]
  puts $file "$name, $parasitics parasitics"
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
}

# Clock arrival at the registers at every corner, from the latencies that
# the port budgets are taken against, and the largest fanout in the tree.
proc report_clock_tree {name} {
  global reports
  set file [open $reports/clock_tree_$name.txt w]
  dict for {clock pins} [::clock_arrival::latencies] {
    set times {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend times $corner $time
      }
    }
    dict for {corner values} $times {
      set values [lsort -real $values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $file [format "%-6s %-6s registers %6d  earliest %6.3f  mean %6.3f  latest %6.3f ns" \
        $clock $corner [llength $values] [sta::time_sta_ui [lindex $values 0]] \
        [sta::time_sta_ui $mean] [sta::time_sta_ui [lindex $values end]]]
    }
  }

  set widest 0
  set buffers 0
  set gates 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      incr gates
    }
    if {![string match clkbuf* [$inst getName]] && $master ne "sg13g2_slgcp_1"} {
      continue
    }
    if {$master ne "sg13g2_slgcp_1"} {
      incr buffers
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set widest [expr {max($widest, [llength [[$iterm getNet] getITerms]] - 1)}]
    }
  }
  puts $file "tree buffers $buffers, clock gates $gates, largest fanout $widest"
  close $file
  puts "clock tree: $buffers buffers, $gates gates, largest fanout $widest"
}

# -----------------------------------------------------------------------------
# Extraction by corner
# -----------------------------------------------------------------------------

# The kit has one set of extraction rules, at nominal RC. Sign-off times the
# slow corner at maximum RC and the fast one at minimum RC, about 11% either
# side of nominal, so the closing stages scale the nominal extraction by
# rc_corner_factors (corner and factor on resistance and capacitance) and
# read one SPEF a corner: PREFIX.spef is nominal, PREFIX_CORNER.spef scaled.
proc extract_corners {prefix} {
  global platform
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $prefix.spef
  # adjust_rc scales the extraction as made, not the last adjusted values.
  foreach {corner factor} $::rc_corner_factors {
    adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
    write_spef ${prefix}_$corner.spef
  }
}

proc read_corner_spefs {prefix} {
  foreach corner $::closing_corners {
    set spef $prefix.spef
    if {[dict exists $::rc_corner_factors $corner]} {
      set spef ${prefix}_$corner.spef
    }
    read_spef -corner $corner $spef
  }
}
