# =============================================================================
# common.tcl : session setup shared by the OpenROAD stages
# =============================================================================

set design   $::env(DESIGN)
set out_dir  $::env(BUILD_DIR)
set reports  $out_dir/reports
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
file mkdir $reports

source flow/$design.tcl
if {[info exists ::env(EXTRA_SETTINGS)] && $::env(EXTRA_SETTINGS) ne ""} {
  source $::env(EXTRA_SETTINGS)
}
set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corner  {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

proc read_views {{corners {}}} {
  global platform kit_sram corner_names sram_corner macro_masters block_views
  if {![llength $corners]} {
    set corners $::flow_corners
  }

  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach master $macro_masters {
    read_lef $kit_sram/lef/$master.lef
  }
  foreach {block lef} $block_views {
    read_lef $lef
  }

  define_corners {*}$corners
  set ::view_corners $corners
  foreach corner $corners {
    set suffix [dict get $corner_names $corner]
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$suffix.lib
    foreach master $macro_masters {
      read_liberty -corner $corner $kit_sram/lib/${master}_[dict get $sram_corner $corner].lib
    }
    foreach {block lef} $block_views {
      read_liberty -corner $corner [file rootname $lef]_$corner.lib
    }
  }
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Read the SDC and stop on any object that it names and the design lacks,
# then the layers' resistance and capacitance.
proc read_constraints {} {
  global design reports platform
  set log $reports/sdc_read.txt
  tee -file $log -quiet [list read_sdc constraints/$design.sdc]
  set file [open $log]
  set text [read $file]
  close $file
  set missing [regexp -all -line {^.*(not found|no valid objects).*$} $text]
  if {$missing} {
    puts $text
    error "constraints/$design.sdc names $missing objects that $design lacks"
  }
  set_rc
}

# Resistance and capacitance of the wires for the estimates before
# extraction: the platform's per-layer values, with the capacitance of the
# layers in layer_capacitance put in their place, and everything scaled by
# the corner's factor in rc_corner_factors as the extraction is.
#
# The per-layer capacitance was fitted by least squares to the kit's
# extraction of the routed databases of run R14 (wire capacitance against
# routed length by layer, nets over 50 um: 8,528 at the top, 13,081 in the
# tile). Metal3 came out at 0.207 (tile) and 0.211 fF/um (top) against the
# platform's 0.183; Metal5, which carries the top's buses over the tiles,
# at 0.218 against 0.086, which is why the top's long nets read up to four
# times their global-route capacitance once extracted. Metal2 and Metal4
# agree within 3% in the tile.
set layer_capacitance {Metal3 2.09e-4 Metal5 2.18e-4}

proc set_rc {} {
  global platform layer_capacitance
  set file [open $platform/setRC.tcl]
  set text [read $file]
  close $file
  set layers [regexp -all -inline -line \
    {^set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $text]
  set wires [regexp -all -inline -line \
    {^set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $text]
  if {[llength $layers] < 4 * 5 || [llength $wires] != 4 * 2} {
    error "$platform/setRC.tcl: layer and wire values not found as expected"
  }
  # Vias as the platform gives them.
  source $platform/setRC.tcl
  foreach corner $::view_corners {
    set factor 1.0
    if {[info exists ::rc_corner_factors] && [dict exists $::rc_corner_factors $corner]} {
      set factor [dict get $::rc_corner_factors $corner]
    }
    foreach {- layer resistance capacitance} $layers {
      if {[dict exists $layer_capacitance $layer]} {
        set capacitance [dict get $layer_capacitance $layer]
      }
      set_layer_rc -corner $corner -layer $layer \
        -resistance [expr {$resistance * $factor}] -capacitance [expr {$capacitance * $factor}]
    }
    foreach {- kind resistance capacitance} $wires {
      set_wire_rc -corner $corner -$kind \
        -resistance [expr {$resistance * $factor}] -capacitance [expr {$capacitance * $factor}]
    }
  }
}

# Fail on unconstrained endpoints, unclocked registers and loops.
proc check_constraints {name} {
  global reports
  set log $reports/check_setup_$name.txt
  tee -file $log -quiet [list check_setup -verbose]
  set file [open $log]
  set text [string trim [read $file]]
  close $file
  if {$text ne ""} {
    puts $text
    error "check_setup reports problems ($log)"
  }
}

# -----------------------------------------------------------------------------
# Checkpoints
# -----------------------------------------------------------------------------

# Routing layers and their global-route adjustments, which the database does
# not keep.
proc routing_setup {} {
  global signal_layers layer_adjustment
  set_routing_layers -signal $signal_layers
  foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  if {[info exists ::place_padding_masters]} {
    set_placement_padding -masters $::place_padding_masters -right 1
  }
}

# Padding on each side of every combinational cell in the fan-in cones of
# the pins that place_padding_cones names, so that a dense block of logic
# such as a table in gates spreads over more rows and tracks. The stages up
# to the global route's repair keep it; it is dropped before the diodes,
# which may take the free sites.
if {![info exists place_padding_sites]} {
  set place_padding_sites 0
}
proc pad_cones {sites} {
  if {![info exists ::place_padding_cones]} {
    return
  }
  set pins [get_pins $::place_padding_cones]
  if {![llength $pins]} {
    error "place_padding_cones names no pin"
  }
  set cells {}
  foreach cell [get_fanin -flat -to $pins -only_cells] {
    if {![regexp {^sg13g2_s?df} [get_property [get_lib_cells -of_objects $cell] name]]} {
      lappend cells $cell
    }
  }
  set_placement_padding -instances $cells -left $sites -right $sites
  return [llength $cells]
}

proc load_stage {stage} {
  global out_dir
  read_views
  read_db $out_dir/$stage.odb
  read_constraints
  routing_setup
  if {$stage in {4_pdn 5_gpl 6_place 7_cts}} {
    pad_cones $::place_padding_sites
  }
}

proc save_stage {stage} {
  global out_dir
  write_db $out_dir/$stage.odb
  write_verilog $out_dir/$stage.v
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
proc report_timing_summary {name} {
  global reports
  sta::redirect_file_begin $reports/timing_$name.txt
  puts "worst setup paths, slow corner, placement parasitics"
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3
  report_tns -digits 3
  report_wns -digits 3
  report_worst_slack -max -digits 3
  sta::redirect_file_end
}

# Cell area over core area, leaving out the hardened blocks and the area
# given in util_exclude.
proc report_utilization {name} {
  global reports util_exclude
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / $micron / $micron}]
  foreach {x0 y0 x1 y1} $util_exclude {
    set core_area [expr {$core_area - ($x1 - $x0) * ($y1 - $y0)}]
  }
  set cells 0.0
  set macros 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {![$master isBlock]} {
      set cells [expr {$cells + $area}]
      incr count
    } elseif {[string match RM_IHPSG13_* [$master getName]]} {
      set macros [expr {$macros + $area}]
    }
  }
  set file [open $reports/utilization_$name.txt w]
  puts $file [format "standard cells        %8d" $count]
  puts $file [format "standard-cell area    %12.0f um2" $cells]
  puts $file [format "SRAM area             %12.0f um2" $macros]
  puts $file [format "core area counted     %12.0f um2" $core_area]
  puts $file [format "utilization           %12.1f %%" [expr {100.0 * ($cells + $macros) / $core_area}]]
  close $file
}

# Global route with the congestion report, for the top's map.
proc report_congestion {name} {
  global reports
  tee -file $reports/congestion_$name.txt [list global_route -allow_congestion \
    -congestion_iterations 10 -congestion_report_file $reports/congestion_$name.rpt]
}

proc instance_counts {} {
  set cells 0
  set buffers 0
  set area 0.0
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    incr cells
    if {[string match sg13g2_buf_* [$master getName]]} {
      incr buffers
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set micron [$block getDbUnitsPerMicron]
  return [list $cells $buffers [expr {$area / $micron / $micron}]]
}
