# Picture of a placed or routed DEF, with the supply grid and rails hidden so
# that the cells show
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF_IN)
set hidden {}
foreach control {Nets/Power Nets/Ground Layers/M1 Layers/M2 Layers/M6} {
  lappend hidden -display_option [list $control false]
}
set resolution 0.1
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
save_image -resolution $resolution {*}$hidden $::env(IMAGE_OUT)
