# Pins at their planned coordinates, which stay put whatever the outline
source $::env(PLAN_TCL)

foreach entry $plan_pins {
  lassign $entry name layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] \
    -force_to_die_boundary
}
