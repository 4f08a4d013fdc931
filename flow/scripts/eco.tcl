# =============================================================================
# eco.tcl : timing repair on the routed database
# =============================================================================

source flow/scripts/common.tcl
source flow/scripts/closure.tcl
if {[llength $block_views]} {
  source flow/scripts/blocks.tcl
  source flow/scripts/boundary.tcl
}

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------

# Extraction drops the router's patches and leaves wires that the detailed
# router then cannot read (DRT-1010), so it runs in a session of its own.
if {[info exists ::env(ECO_EXTRACT)]} {
  read_views
  read_db $out_dir/9_route.odb
  extract_corners $out_dir/10_eco_before
  file delete $design.totCap
  exit
}
# The antenna rounds and the end of the stage. The incremental global
# route over the routed database ends congested, and the router then
# refuses its guides in an antenna round (DRT-0352), so the rounds run in a
# session of their own on the database that the ECO's route left.
proc finish_eco {rounds} {
  global out_dir reports antenna_diode antenna_iterations antenna_ratio_margin
  if {$rounds && ![info exists ::env(ECO_ANTENNA)] && [check_antennas]} {
    write_db $out_dir/10_eco_routed.odb
    set ::env(ECO_ANTENNA) $rounds
    exec [info nameofexecutable] -no_init -no_splash -threads $::env(THREADS) -exit [info script] \
      >@ stdout 2>@ stderr
    file delete $out_dir/10_eco_routed.odb
    exit
  }
  set round 0
  while {$round < $rounds && [check_antennas]} {
    incr round
    puts "antenna round $round"
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
    global_connect
    detailed_route {*}$::route_options
  }
  check_antennas -report_file $reports/antennas_eco.txt

  set markers 0
  if {[file exists $reports/eco_drc.rpt]} {
    set file [open $reports/eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  puts "eco route: $markers markers, $round antenna rounds"
  if {![design_is_routed]} {
    error "the ECO route leaves unrouted nets"
  }
  save_stage 10_eco
}

if {[info exists ::env(ECO_ANTENNA)]} {
  read_views
  read_db $out_dir/10_eco_routed.odb
  routing_setup
  set route_options [list -output_drc $reports/eco_drc.rpt -drc_report_iter_step 10 -verbose 1 \
    -droute_end_iter $route_end_iteration]
  finish_eco $::env(ECO_ANTENNA)
  exit
}

set ::env(ECO_EXTRACT) 1
exec [info nameofexecutable] -no_init -no_splash -threads $::env(THREADS) -exit [info script] \
  >@ stdout 2>@ stderr
unset ::env(ECO_EXTRACT)

read_views $closing_corners
read_db $out_dir/9_route.odb
set_dont_use $synth_dont_use

proc read_extracted {} {
  read_corner_spefs $::out_dir/10_eco_before
}

# The port budgets need the parasitics, and the SDC's loads count only once
# the SPEF is read after them, so it is read on both sides of the SDC.
# Nets that the repair changes lose their extracted parasitics and are
# estimated from their placement. Without an estimate the repair fell back
# to wire-load models, buffered the top's tile nets with sg13g2_buf_1 for a
# few femtofarads, and the extracted final database read 0.7 pF on them
# (-5.383 ns).
set_rc
estimate_parasitics -placement
set ::clock_tree_built 1
read_extracted
read_constraints
read_extracted
routing_setup
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
foreach {layer adjustment x0 y0 x1 y1} $route_region_adjustment {
  set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer $layer -adjustment $adjustment
}
report_closing eco_before extracted

# Clock nets that the ECO routes again keep to the upper layers: at the
# top of run R19 the trunk from the tiles' root buffer, routed again on all
# layers, came out at 0.877 pF and 4.1 kohm against 0.588 pF and 1.9 kohm.
if {[info exists eco_clock_layers]} {
  set_routing_layers -signal $signal_layers -clock $eco_clock_layers
}

# A register that the tree builder hung on a branch net far from the net's
# driver gets its clock over a long wire: at the top of run R14,
# u_vertex_in.beat_valid_reg sat 810 um from its branch buffer and read a
# clock slew of 322 ps at typical (the limit is 150). Each register whose
# clock pin lies farther than eco_clock_sink_distance (um) from its net's
# driver gets a buffer of its own beside it. Clock gates and macros are
# left alone, since a buffer ahead of them would delay a whole branch.
# A register whose clock slew at the slow corner exceeds slew (ns) gets one
# too: at the top of run R16, u_hub.load_id[8]_reg sat 350 um from its
# level-4 tree buffer and read 0.321 ns there and 0.183 ns at sign-off's
# typical corner (the limit is 0.150), while the next register read 0.193 ns
# at slow and passed at typical. With insert 0 the registers are only
# counted.
proc buffer_far_clock_sinks {distance master {insert 1} {slew 1e9}} {
  set block [ord::get_db_block]
  set limit [expr {$distance * [$block getDbUnitsPerMicron]}]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    set box [$driver getBBox]
    set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [regexp {^(clkbuf|delaybuf|clkload)} [$inst getName]]} {
        continue
      }
      set kind [$inst getMaster]
      if {![$kind isSequential] || [$kind isBlock] || [string match *lgcp* [$kind getName]]} {
        continue
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {abs($x - $x0) + abs($y - $y0) <= $limit
          && [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max] <= $slew} {
        continue
      }
      incr count
      if {!$insert} {
        continue
      }
      set name clkbuf_far_$count
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set branch [odb::dbNet_create $block ${name}_net]
      $branch setSigType CLOCK
      [$buffer findITerm X] connect $branch
      $iterm disconnect
      $iterm connect $branch
      puts "eco: $name beside [$inst getName], [expr {(abs($x - $x0) + abs($y - $y0)) / [$block getDbUnitsPerMicron]}] um from [[$driver getInst] getName]"
    }
  }
  return $count
}
# A scan link that runs far from its driver loads the driver's functional
# path with the whole wire: at the top of run R16, u_const_arbiter.owed_id[10]
# drove 0.56 pF, 0.55 pF of it the wire to u_const_arbiter.older[9]'s scan
# input 630 um away, and its path to owed_id[12] missed setup by 0.168 ns at
# sign-off. Each scan input farther than eco_scan_link_distance (um) from its
# net's driver, on a net that has functional loads as well, is moved to a
# buffer of its own beside the driver, so that the functional loads see only
# the buffer's input. Only drivers whose setup slack at the slow corner is
# below slack (ns), and whose scan link reaches at least twice as far as
# any other load, are taken, so that the ECO reroutes few nets. With
# insert 0 the links are only counted.
proc buffer_long_scan_links {distance slack master {insert 1}} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set limit [expr {$distance * $unit}]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    set box [$driver getBBox]
    set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
    set far {}
    set nearest_far 0
    set others 0
    set farthest_other 0
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} {
        continue
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set length [expr {abs($x - $x0) + abs($y - $y0)}]
      if {[[$iterm getMTerm] getName] eq "SCD" && $length > $limit} {
        lappend far $iterm
        if {!$nearest_far || $length < $nearest_far} {
          set nearest_far $length
        }
      } else {
        incr others
        set farthest_other [expr {max($farthest_other, $length)}]
      }
    }
    foreach bterm [$net getBTerms] {
      incr others
      set box [$bterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set farthest_other [expr {max($farthest_other, abs($x - $x0) + abs($y - $y0))}]
    }
    # Only where the scan link is the net's long arm: u_hub.select_bank0[3]
    # at the top of run R18 fed a tile 400 um away as well, and its net,
    # routed again without the link, came out at 0.575 pF against 0.219.
    if {![llength $far] || !$others || $nearest_far < 2 * $farthest_other} {
      continue
    }
    set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    if {[get_property $driver_pin slack_max] >= $slack} {
      continue
    }
    incr count
    if {!$insert} {
      continue
    }
    set name scanbuf_$count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $buffer setLocation $x0 $y0
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set link [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm X] connect $link
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $link
    }
    puts "eco: $name on [$net getName], [llength $far] scan inputs moved"
  }
  return $count
}

# Macro pins near their Liberty limits. Sign-off's extraction reads more
# than the flow's: at the top of run R16 an SRAM's A_DOUT[26] drove 64.76 fF
# at sign-off (limit 64) and about 57 fF in the flow, and its A_MEN saw a
# 0.612 ns slew (limit 0.595). An input pin whose slew exceeds
# eco_macro_pin_slew (ns) gets its net's driver one size up; an output pin
# whose net exceeds eco_macro_pin_load (pF) gets the buffers and inverters
# among its loads one size down. With resize 0 the pins are only counted.
# An input farther than distance (um) from its driver gets a buffer of its
# own beside it instead, since the wire sets its slew: at the top of run
# R21 a row-crossing buffer 370 um away, resized to sg13g2_buf_8, still gave
# A_DIN[20] of a constant macro 0.846 ns at sign-off.
proc next_size {master step} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> base size]} {
    return ""
  }
  set sizes {}
  foreach cell [get_lib_cells ${base}_*] {
    set name [get_name $cell]
    if {[regexp "^[string map {. \\.} $base]_(\[0-9\]+)\$" $name -> other] && $name ni $::synth_dont_use} {
      lappend sizes $other
    }
  }
  set sizes [lsort -integer -unique $sizes]
  set index [expr {[lsearch $sizes $size] + $step}]
  if {$index < 0 || $index >= [llength $sizes]} {
    return ""
  }
  return ${base}_[lindex $sizes $index]
}

proc net_load {net} {
  sta::redirect_string_begin
  report_net -digits 5 [get_full_name $net]
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([0-9.]+)-([0-9.]+)} $text -> low high]} {
    error "no capacitance in the report of net [get_full_name $net]"
  }
  return $high
}

proc size_macro_pin_nets {slew_limit load_limit {resize 1} {distance 1e9} {buffer ""}} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::macro_masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set changes {}
      if {[$iterm isInputSignal]} {
        set slew [get_property $pin slew_max]
        if {$slew <= $slew_limit} {
          continue
        }
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set far 0
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set source [$other getBBox]
            set length [expr {(abs(([$source xMin] + [$source xMax]) / 2 - $x)
                               + abs(([$source yMin] + [$source yMax]) / 2 - $y)) / double($unit)}]
            if {$length > $distance} {
              set far 1
            }
            lappend changes [$other getInst] 1
          }
        }
        set what "slew $slew ns"
        if {$far && $buffer ne ""} {
          incr count
          if {!$resize} {
            continue
          }
          set name macrobuf_$count
          set inst_new [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] $name]
          $inst_new setLocation $x $y
          $inst_new setPlacementStatus PLACED
          [$inst_new findITerm A] connect $net
          set branch [odb::dbNet_create $block ${name}_net]
          [$inst_new findITerm X] connect $branch
          $iterm disconnect
          $iterm connect $branch
          puts [format "eco: [get_full_name $pin] ($what): %s beside it, %.0f um from its driver" $name $length]
          continue
        }
      } elseif {[$iterm isOutputSignal]} {
        set load [net_load [get_nets -of_objects $pin]]
        if {$load <= $load_limit} {
          continue
        }
        foreach other [$net getITerms] {
          set kind [[$other getInst] getMaster]
          if {[$other isInputSignal] && [regexp {_(buf|inv)_} [$kind getName]]} {
            lappend changes [$other getInst] -1
          }
        }
        set what "load $load pF"
      } else {
        continue
      }
      incr count
      foreach {cell step} $changes {
        set master [[$cell getMaster] getName]
        set other [next_size $master $step]
        if {$other eq ""} {
          puts "eco: [get_full_name $pin] ($what): no other size for [$cell getName] ($master)"
          continue
        }
        if {$resize} {
          replace_cell [$cell getName] $other
        }
        puts "eco: [get_full_name $pin] ($what): [$cell getName] $master to $other"
      }
    }
  }
  return $count
}

# Hold repair puts delay cells on shared nets, and a later setup miss can run
# through them: at the top of run R18 an SRAM's data input missed setup by
# 0.090 ns at sign-off behind three sg13g2_dlygate4sd3_1 (0.65 to 0.79 ns
# each at slow), which sizing for setup does not touch; the ECO had read
# that path as met on its estimate. Each delay cell on a setup path at
# setup_corner with less than slack_limit (ns) of slack is swapped for the
# next shorter one while the worst hold slack at hold_corner stays above margin (ns) and the
# path's slack improves; otherwise it is put back. Returns the swaps made.
set delay_cell_steps {
  sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1
  sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1
}
proc relieve_delay_cells {setup_corner hold_corner margin {slack_limit 0}} {
  global delay_cell_steps
  set hold_scene [sta::find_scene $hold_corner]
  set swaps 0
  set tried {}
  for {set round 1} {$round <= 3} {incr round} {
    # Instances and endpoints as objects: names with brackets would be read
    # as patterns.
    set candidates {}
    foreach end [find_timing_paths -path_delay max -scenes $setup_corner -slack_max $slack_limit \
        -group_path_count 200 -endpoint_path_count 1] {
      foreach pin [[$end path] pins] {
        # Ports have no instance.
        if {[catch {$pin instance} cell] || $cell eq "NULL"} {
          continue
        }
        set inst [get_full_name $cell]
        if {[dict exists $delay_cell_steps [[$cell cell] name]] && $inst ni $tried} {
          lappend candidates $cell [get_property $end endpoint]
          lappend tried $inst
        }
      }
    }
    if {![llength $candidates]} {
      break
    }
    foreach {cell endpoint} $candidates {
      set inst [get_full_name $cell]
      set before [[$cell cell] name]
      set after [dict get $delay_cell_steps $before]
      set slack [get_property $endpoint slack_max]
      set hold [sta::time_sta_ui [sta::worst_slack_scene $hold_scene min]]
      replace_cell $inst $after
      set new_slack [get_property $endpoint slack_max]
      set new_hold [sta::time_sta_ui [sta::worst_slack_scene $hold_scene min]]
      if {$new_slack <= $slack || ($new_hold < $margin && $new_hold < $hold)} {
        replace_cell $inst $before
        puts [format "eco: %s kept as %s (setup %.3f to %.3f ns, worst hold %.3f to %.3f ns)" \
          $inst $before $slack $new_slack $hold $new_hold]
        continue
      }
      incr swaps
      puts [format "eco: %s %s to %s, setup at %s %.3f to %.3f ns, worst hold %.3f ns" \
        $inst $before $after [get_full_name $endpoint] $slack $new_slack $new_hold]
    }
  }
  return $swaps
}

if {![info exists eco_clock_sink_slew]} {
  set eco_clock_sink_slew 1e9
}
set failing 0
foreach corner $closing_corners {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    if {[sta::time_sta_ui [sta::worst_slack_scene $scene $side]] < 0} {
      incr failing
    }
  }
}
if {[info exists eco_clock_sink_distance]} {
  incr failing [buffer_far_clock_sinks $eco_clock_sink_distance "" 0 $eco_clock_sink_slew]
}
if {[info exists eco_scan_link_distance]} {
  incr failing [buffer_long_scan_links $eco_scan_link_distance $eco_scan_link_slack "" 0]
}
if {[info exists eco_macro_pin_slew]} {
  incr failing [size_macro_pin_nets $eco_macro_pin_slew $eco_macro_pin_load 0 $eco_macro_pin_distance]
}
if {[info exists eco_boundary_window]} {
  incr failing
}
if {!$failing} {
  puts "eco: nothing to repair"
  save_stage 10_eco
  exit
}

# A detailed route that kept markers leaves the router no room for the
# ECO's nets: on R18's tile (644 markers) the ECO's route of 313 nets, with
# two iterations, ended with 1,308 markers, and a net of a resized gate
# came out at 0.408 pF (-1.593 ns against -0.697 ns before the ECO). Such
# a database is passed on as it is.
set route_markers 0
if {[file exists $reports/route_drc.rpt]} {
  set file [open $reports/route_drc.rpt]
  set route_markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
if {$route_markers} {
  puts "eco: the detailed route kept $route_markers markers, so the database is passed on unrepaired"
  file delete $reports/eco_drc.rpt $reports/antennas_eco.txt
  save_stage 10_eco
  exit
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Each net is taken down to its pins and each instance to its master and
# place, so that the changed ones can be found after repair.
proc snapshot {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state inst [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set state net [$net getName] [lsort $pins]
  }
  return $state
}

if {![info exists eco_setup_margin]} {
  set eco_setup_margin $repair_setup_margin
}
set block [ord::get_db_block]
set before [snapshot]
set held [release_slices]

# The incremental global route follows the nets that change from here on:
# nets made before it starts are left without guides or wires (run R18's
# first top ECO left four scan-link nets unrouted).
global_route -start_incremental

if {[info exists eco_clock_sink_distance]} {
  buffer_far_clock_sinks $eco_clock_sink_distance [lindex $cts_buffers 0] 1 $eco_clock_sink_slew
  estimate_parasitics -placement
  read_extracted
}
if {[info exists eco_boundary_window]} {
  balance_boundary_clocks slow $eco_boundary_window $eco_boundary_step $eco_boundary_buffer \
    $eco_boundary_rounds $eco_boundary_resize $eco_boundary_max_span
  estimate_parasitics -placement
  read_extracted
}
if {[info exists eco_scan_link_distance]} {
  buffer_long_scan_links $eco_scan_link_distance $eco_scan_link_slack $eco_scan_link_buffer
  estimate_parasitics -placement
  read_extracted
}
if {[info exists eco_macro_pin_slew]} {
  size_macro_pin_nets $eco_macro_pin_slew $eco_macro_pin_load 1 $eco_macro_pin_distance $eco_macro_pin_buffer
  estimate_parasitics -placement
  read_extracted
}

# The repair changes as few nets as it can: setup by sizing and pin swaps
# only, hold by delay buffers. On the top's routed database (run R13) the
# repair's other moves stopped on guides that predate the route's antenna
# diodes (RSZ-0074, GRT-0703), and the nets that repair_design buffered were
# routed again with detours of up to ten times their length (net11117:
# 4,077 um for pins 740 um apart, -3.527 ns), so slew and capacitance misses
# are left to the placement and route stages. A level that sets
# eco_setup_buffering lets the setup repair insert buffers as well, where
# sizing alone cannot reach its margin. Nets that the repair changes
# are estimated from their placement, and the extracted parasitics are read
# again over the estimate of the others.
estimate_parasitics -placement
read_extracted
if {[info exists eco_setup_buffering] && $eco_setup_buffering} {
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_gate_cloning \
    -skip_buffer_removal
} else {
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffering \
    -skip_gate_cloning -skip_buffer_removal
}
repair_timing -hold -hold_margin $repair_hold_margin
if {![info exists eco_relief_slack]} {
  set eco_relief_slack 0
}
relieve_delay_cells slow fast $repair_hold_margin $eco_relief_slack

# Only new and resized cells move in legalization, so that the routes of
# the others stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before inst $name]} {
    continue
  }
  if {[lindex [dict get $before inst $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
hold_slices $held
global_connect

# Wires of every net whose pins changed or moved are removed, and the
# incremental global route and the detailed route lay them again.
set after [snapshot]
set moved {}
dict for {name state} [dict get $after inst] {
  if {![dict exists $before inst $name] || [dict get $before inst $name] ne $state} {
    lappend moved $name
  }
}
set touched {}
dict for {name pins} [dict get $after net] {
  if {![dict exists $before net $name] || [dict get $before net $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach name $moved {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $moved] instances changed or moved, [dict size $touched] nets rerouted"

file delete $reports/congestion_eco.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco.rpt
if {[file exists $reports/congestion_eco.rpt]} {
  set file [open $reports/congestion_eco.rpt]
  set overflow [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  if {$overflow} {
    error "the incremental global route leaves $overflow overflowing gcells"
  }
}

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
set route_options [list -output_drc $reports/eco_drc.rpt -drc_report_iter_step 10 -verbose 1 \
  -droute_end_iter $route_end_iteration]
detailed_route {*}$route_options
finish_eco $route_antenna_rounds
