# Picture of the globally routed top, with nets hidden so that the cells show
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF_IN)
set hidden {}
foreach control {Nets/Signal Nets/Power Nets/Ground Nets/Clock} {
  lappend hidden -display_option [list $control false]
}
set resolution 0.2
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
save_image -resolution $resolution {*}$hidden $::env(IMAGE_OUT)
