# =============================================================================
# views.tcl : abstract and timing models of a block
# =============================================================================

source flow/scripts/common.tcl

set corner $::env(CORNER)
set stage  6_place
if {[info exists ::env(VIEW_STAGE)]} {
  set stage $::env(VIEW_STAGE)
}

if {$corner eq "lef"} {
  read_views
  read_db $out_dir/$stage.odb
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef

  # The top mirrors some copies of the block, which the abstract must allow.
  set file [open $out_dir/$design.lef]
  set text [read $file]
  close $file
  regsub {(\n  SIZE [^\n]*\n)} $text "\\1  SYMMETRY X Y ;\n" text

  # Each obstruction covers the whole outline on its layer. The bounding box
  # of the shapes that write_abstract_lef gives moves with the routing near
  # the edges (0.6 um between the clock-tree and routed stages of run R14),
  # and the top must be laid out on the abstract that it is signed off with.
  set die [ord::get_db_block]
  set box [$die getDieArea]
  set micron [expr {double([$die getDbUnitsPerMicron])}]
  set outline [format "RECT  %.3f %.3f %.3f %.3f ;" [expr {[$box xMin] / $micron}] \
    [expr {[$box yMin] / $micron}] [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
  set obs_start [string first "\n  OBS\n" $text]
  if {$obs_start < 0} {
    error "the abstract of $design has no obstructions"
  }
  set head [string range $text 0 $obs_start]
  set tail [string range $text [expr {$obs_start + 1}] end]
  set count [regsub -all -line {^(\s+)RECT\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s*;} $tail "\\1$outline" tail]
  if {!$count} {
    error "the abstract of $design has no obstruction rectangle"
  }
  set text "$head$tail"
  set file [open $out_dir/$design.lef w]
  puts -nonewline $file $text
  close $file

  # Antenna values of each signal pin, for the checks and repairs above
  set ::env(LEF_ANTENNA_DB) $out_dir/$stage.odb
  set ::env(LEF_ANTENNA_LEF) $out_dir/$design.lef
  set macros {}
  foreach master $macro_masters {
    lappend macros $kit_sram/lef/$master.lef
  }
  foreach {block lef} $block_views {
    lappend macros $lef
  }
  set ::env(LEF_ANTENNA_MACROS) [join $macros]
  exec [info nameofexecutable] -python -no_init -no_splash flow/scripts/lef_antennas.py \
    >@ stdout 2>@ stderr
  exit
}

# A routed block is timed on its extracted parasitics and its propagated
# tree, with the port budgets against the tree's mean arrival.
read_views [list $corner]
read_db $out_dir/$stage.odb
set timing_view 1
set spef $out_dir/$stage.spef
if {[dict exists $rc_corner_factors $corner]} {
  set spef $out_dir/${stage}_$corner.spef
}
if {[file exists $spef]} {
  read_spef $spef
}

# A block taken from its clock-tree or global-route stage has its tree, so
# that the top can start before the block is routed.
if {[file exists $spef] || ![string match {[1-6]_*} $stage]} {
  set ::clock_tree_built 1
}
read_constraints

# The SDC's loads count only once the SPEF is read after them.
if {[file exists $spef]} {
  read_spef $spef
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib

# The constraints as read, for a level that has none above it in the flow
if {[info exists view_sdc_corner] && $corner eq $view_sdc_corner} {
  write_sdc -no_timestamp $out_dir/$design.sdc
}
