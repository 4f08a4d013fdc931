# =============================================================================
# check_slices.tcl : flip-flops outside their slice or region
# =============================================================================
# Run: DESIGN=vsp_tile ODB=build/vsp_tile/6_place.odb openroad -exit scripts/check_slices.tcl

set design $::env(DESIGN)
set ::env(BUILD) [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
source flow/$design.tcl
if {[info exists ::env(EXTRA_SETTINGS)] && $::env(EXTRA_SETTINGS) ne ""} {
  source $::env(EXTRA_SETTINGS)
}
source flow/scripts/slices.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set boxes [slice_boxes]

set checked 0
set outside 0
set unassigned 0
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set column [slice_of [$inst getName]]
  if {$column eq ""} {
    incr unassigned
    continue
  }
  incr checked
  set box [$inst getBBox]
  lassign [dict get $boxes $column] x0 y0 x1 y1
  set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  if {$cx < $x0 || $cx > $x1 || $cy < $y0 || $cy > $y1} {
    incr outside
    if {$outside <= 20} {
      puts [format "outside %-6s %-60s at %8.2f %8.2f" $column [$inst getName] $cx $cy]
    }
  }
}

puts "flip-flops checked: $checked, outside their region: $outside, in no region: $unassigned"
if {$outside} {
  error "$outside flip-flops lie outside their slice or region"
}
