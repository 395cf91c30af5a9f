# Partitions and capture FIFOs at the sites of the floorplan generator
source $::env(TOP_SITES_TCL)

proc place_on_site {inst site} {
  lassign $site x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
}

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      dict set found [$inst getName] $inst
    }
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend sorted [dict get $found $name]
  }
  return $sorted
}

# Groups from west to east in the order of their names
set groups [instances_of ede_group]
if {[llength $groups] != [llength $top_group_sites]} {
  error "expected [llength $top_group_sites] channel groups, found [llength $groups]"
}
foreach inst $groups site $top_group_sites {
  place_on_site $inst $site
}

set compare [instances_of ede_compare]
if {[llength $compare] != 1} {
  error "expected one compare partition, found [llength $compare]"
}
place_on_site [lindex $compare 0] $top_compare_site

# Each capture stream's two macros sort together by name, so they pair off in order
set fifos [instances_of fakeregfile_64x64]
set fifo_sites [concat {*}$top_fifo_sites]
if {[llength $fifos] != [llength $fifo_sites]} {
  error "expected [llength $fifo_sites] capture FIFO macros, found [llength $fifos]"
}
foreach inst $fifos site $fifo_sites {
  place_on_site $inst $site
}
