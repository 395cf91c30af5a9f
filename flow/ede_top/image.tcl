# Picture of the globally routed top, with nets hidden so that the cells show
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF_IN)
set hidden {}
foreach control {Nets/Signal Nets/Power Nets/Ground Nets/Clock} {
  lappend hidden -display_option [list $control false]
}
save_image -resolution 0.2 {*}$hidden $::env(IMAGE_OUT)
