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
  set file [open $out_dir/$design.lef w]
  puts -nonewline $file $text
  close $file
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
