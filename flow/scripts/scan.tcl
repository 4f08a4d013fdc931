# =============================================================================
# scan.tcl : scan flip-flops in place of plain ones
# =============================================================================

source flow/scripts/common.tcl
load_stage 2_floorplan

# The kit's scan replacement crashes once a power grid exists, so it runs here.
set_dft_config -max_chains $scan_chains -clock_mixing no_mix
scan_replace

# -----------------------------------------------------------------------------
# Scan enable
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set enable [[$block findBTerm $scan_enable_port] getNet]
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_sdf} $master]} {
    set pin [$inst findITerm SCE]
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    $pin connect $enable
    incr scan
  } elseif {[regexp {^sg13g2_df} $master]} {
    incr plain
  }
}
puts "scan flip-flops: $scan, plain: $plain"
if {$plain} {
  error "$plain flip-flops have no scan twin"
}

save_stage 3_scan
