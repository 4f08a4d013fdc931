# =============================================================================
# pins.tcl : signal pins by interface and edge
# =============================================================================

set block [ord::get_db_block]
set placed {}

# -----------------------------------------------------------------------------
# Fixed pins
# -----------------------------------------------------------------------------
if {[info exists pin_fixed]} {
  foreach {name layer x y} $pin_fixed {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.30 1.00} -force_to_die_boundary
    lappend placed $name
  }
}

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------
foreach {group edge low high patterns} $pin_groups {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in $placed || [[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {![llength $names]} {
    error "pin group $group matches no port"
  }
  set_io_pin_constraint -region $edge:$low-$high -pin_names $names
  lappend placed {*}$names
}

foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
    error "port [$bterm getName] is in no pin group"
  }
}

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -min_distance 2 -min_distance_in_tracks -corner_avoidance 20
