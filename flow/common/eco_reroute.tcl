# ROUTING AGAIN AFTER AN EDIT OF A ROUTED DATABASE
# The same steps as the tile's repair on routed wires, for a later edit: take the nets' pins and
# the cells' places before the edit, then after it route again every net whose pins changed or
# moved, and the nets of every cell within a micron of a new or moved cell, in its own row and
# the rows beside it. A moved cell can leave a neighbour's pin with no access point for its old
# wires (DRT-1231 on a scan flop's SE pin beside new cells, slice run 7).
# eco_snapshot must come after global_route -start_incremental and before the edit; eco_reroute
# destroys those nets' wires, ends the incremental global route (with the options given to it)
# and returns how many nets lost their wires; detailed routing is the caller's.
#
# The tile's stages on routed wires end the incremental global route with -allow_congestion.
# In tile run 18 the incremental route of post_route rerouted 352 nets and left 3 overflowed
# gcell edges of about 5.0 million (one each on M4, M5 and M7); without the option the router
# stopped the stage on GRT-0232 after trying to clear them, and with it the route ended in 9 s.
# The guides only steer the detailed router, whose markers these stages count and which
# sign-off's drc check judges on the finished wires, so a few overflowed gcells are left to it.
# The congestion table is printed (-verbose) so that the record shows what was left.

proc eco_net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc eco_instance_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc eco_snapshot {} {
  set ::eco_signatures_before [eco_net_signatures]
  set ::eco_places_before [eco_instance_places]
}

# Legalizes the new and changed cells alone: every other placed cell is LOCKED around the
# detailed placement and gets its status back after it.
proc eco_legalize {} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $::eco_places_before $name]} continue
    set before [dict get $::eco_places_before $name]
    if {[lindex $before 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  return [llength $locked]
}

proc eco_reroute {args} {
  set block [ord::get_db_block]
  set places_after [eco_instance_places]
  set touched {}
  dict for {name place} $places_after {
    if {![dict exists $::eco_places_before $name] || [dict get $::eco_places_before $name] ne $place} {
      lappend touched [$block findInst $name]
    }
  }
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
  set reach [$block getDbUnitsPerMicron]
  set reroute {}
  foreach inst $touched {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y0 [expr {[$box yMin] - [$box getDY]}]
    set y1 [expr {[$box yMax] + [$box getDY]}]
    dict for {y members} $rows {
      if {$y < $y0 || $y > $y1} continue
      foreach other $members {
        set other_box [$other getBBox]
        if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1} continue
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} { dict set reroute [$net getName] 1 }
        }
      }
    }
  }
  set changed 0
  set neighbours 0
  dict for {name pins} [eco_net_signatures] {
    if {[dict exists $::eco_signatures_before $name] && [dict get $::eco_signatures_before $name] eq $pins} {
      if {![dict exists $reroute $name]} continue
      incr neighbours
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr changed
  }
  puts "cells new or moved: [llength $touched]; nets to route again: $changed, $neighbours of them beside those cells"
  global_route -end_incremental {*}$args
  global_connect
  return $changed
}

# Every signal net with more than one pin must carry wires.
proc eco_check_routed {} {
  set open 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      incr open
      if {$open <= 10} { puts "net [$net getName] has no wires" }
    }
  }
  if {$open} { error "$open nets are not routed" }
}
