# Default vias for the top's global routing

# Route globally with a default via marked on every layer but M6
# The global router halves a layer's capacity over a macro's obstruction on
# the layer below when the layer's default via is wider than 0.8 of its
# pitch. The kit marks no default via, so M6 took VIA67 (0.054 um on a
# 0.064 um pitch), and over the lanes, whose M5 is obstructed, the router
# kept 3 of the 9 M6 tracks of a gcell. On the sixth pass's clock tree
# database the global route then ended with 11,300 overflow, all of it
# over the lanes; with M6 left without a default via, with 9. The marks
# stay only while the router builds and updates its grid, and are taken
# off before any database is written.
proc mark_default_vias {} {
  set m6 [[ord::get_db_tech] findLayer M6]
  set marks {}
  foreach via [[ord::get_db_tech] getVias] {
    if {[$via getBottomLayer] ne $m6 && [odb::dbStringProperty_find $via OR_DEFAULT] eq "NULL"} {
      lappend marks [odb::dbStringProperty_create $via OR_DEFAULT 1]
    }
  }
  return $marks
}

rename ::global_route ::frx_via_global_route
set ::frx_via_marks {}
proc ::global_route {args} {
  if {![llength $::frx_via_marks]} {
    set ::frx_via_marks [mark_default_vias]
  }
  ::frx_via_global_route {*}$args
  if {"-start_incremental" ni $args} {
    foreach mark $::frx_via_marks {
      odb::dbProperty_destroy $mark
    }
    set ::frx_via_marks {}
  }
}
