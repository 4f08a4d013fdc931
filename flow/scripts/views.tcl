# =============================================================================
# views.tcl : abstract and timing models of a placed block
# =============================================================================

source flow/scripts/common.tcl

set corner $::env(CORNER)

if {$corner eq "lef"} {
  read_views
  read_db $out_dir/6_place.odb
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

read_views [list $corner]
read_db $out_dir/6_place.odb
set timing_view 1
read_constraints

estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
