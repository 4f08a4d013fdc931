# =============================================================================
# finish.tcl : fill, final database and extracted timing
# =============================================================================

source flow/scripts/common.tcl
source flow/scripts/closure.tcl
load_closing 10_eco

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

# The padding only spreads the placement. Diodes and fill may take the free
# sites, and the placement check would count them as faults.
if {[info exists place_padding_masters]} {
  set_placement_padding -masters $place_padding_masters -right 0
}
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $reports/placement_violations_final.txt

# -----------------------------------------------------------------------------
# Final database
# -----------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches.
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v

# -----------------------------------------------------------------------------
# Extraction and reports
# -----------------------------------------------------------------------------
extract_corners $out_dir/final
file delete $design.totCap

# The budgets are taken again on the extracted tree, and the SPEF is read
# once more after the SDC so that its loads count.
read_corner_spefs $out_dir/final
read_constraints
read_corner_spefs $out_dir/final

report_clock_tree final
report_closing final extracted
