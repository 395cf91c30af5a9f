# Parasitics of a level, and of each partition copy under its own path.
# Returns the paths of the copies that got theirs.
proc read_parasitics {top_spef partition_spefs} {
  set annotated {}
  foreach {path spef} [list {} $top_spef {*}$partition_spefs] {
    if {![file exists $spef]} {
      error "missing SPEF $spef"
    }
    if {$path eq ""} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
      lappend annotated $path
    }
  }
  return $annotated
}
