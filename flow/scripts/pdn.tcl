# =============================================================================
# pdn.tcl : power grid
# =============================================================================

source flow/scripts/common.tcl
load_stage 3_scan

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
foreach {net pattern kind} $pdn_connections {
  add_global_connection -net $net -pin_pattern $pattern -$kind
}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Standard-cell grid
# -----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layers
add_pdn_stripe -grid core -layer Metal1 -width $pdn_rail_width -followpins
foreach {layer width pitch offset} $pdn_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset \
    -spacing [expr {$pitch / 2 - $width}] -extend_to_core_ring
}
foreach {lower upper} $pdn_connects {
  add_pdn_connect -grid core -layers [list $lower $upper]
}

# -----------------------------------------------------------------------------
# Macro grids
# -----------------------------------------------------------------------------
foreach {name cells layer width pitch offset connects} $pdn_macro_grids {
  define_pdn_grid -name $name -voltage_domains CORE -macro -cells $cells -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
  add_pdn_stripe -grid $name -layer $layer -width $width -pitch $pitch -offset $offset \
    -spacing [expr {$pitch / 2 - $width}]
  foreach {lower upper} $connects {
    add_pdn_connect -grid $name -layers [list $lower $upper]
  }
}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $reports/grid_$net.rpt
}

save_stage 4_pdn
