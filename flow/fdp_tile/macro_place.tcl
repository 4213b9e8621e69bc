source [file dirname [info script]]/setup.tcl
read_stage floorplan

# ROWS OF SLICES
# Two rows either side of the spine, stacked from the north edge. The east row stands in R0 and
# the west row in MY, so every slice turns its pin edge to the spine.
set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {[$die dx] / 1e3}]
set height [expr {[$die dy] / 1e3}]
set slices [find_slices]
set levels [expr {[llength $slices] / 2}]
set slice [[lindex $slices 0] getMaster]
set slice_width [expr {[$slice getWidth] / 1e3}]
set slice_height [expr {[$slice getHeight] / 1e3}]

set track 0.048
set pitch_y [expr {round(($slice_height + $channel) / $track) * $track}]
set south [expr {round($south_strip / $track) * $track}]
set west_x $edge_margin
# The east row stands a whole number of M7 strap pitches east of the west row (see the floorplan);
# rounding the outline to the site grid widens the east margin by up to a site.
set strap_pitch [strap M7 pitch]
set east_x [expr {$west_x + round(($width - 2 * $edge_margin - $slice_width) / $strap_pitch) * $strap_pitch}]
foreach inst $slices index [lsearch -all $slices *] {
  set level [expr {$index / 2}]
  set y [expr {$south + ($levels - 1 - $level) * $pitch_y}]
  if {$index % 2} {
    place_macro -macro_name [$inst getName] -location [list $west_x $y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list $east_x $y] -orientation R0
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "slice %d %-22s %s (%.3f %.3f) (%.3f %.3f)" $index [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / 1e3}] [expr {[$box yMin] / 1e3}] [expr {[$box xMax] / 1e3}] [expr {[$box yMax] / 1e3}]]
}

# KEEP-OUTS
cut_rows -halo_width_x $slice_halo -halo_width_y $slice_halo

# Beside the slices, rows stay in the spine alone. The channels between slices and the strips
# along the east and west edges are for wiring: cells there would reach each other only across a
# slice on M7. The west row's middle channel keeps rows only beside the APB pins. With rows along
# its whole length, the placer spread 3,400 spine cells into it, whose wires overflowed at its
# mouth and crossed the slice above to the north strip.
# Rows are cut rather than blocked, since the global placer counts a blockage's whole area into
# the network port region.
set spine_x0 [[[lindex $slices 1] getBBox] xMax]
set spine_x1 [[[lindex $slices 0] getBBox] xMin]
set stack_top [[[lindex $slices 0] getBBox] yMax]
set stack_bottom [[[lindex $slices end] getBBox] yMin]
set apb_level [expr {$levels / 2 - 1}]
set apb_top [[[lindex $slices [expr {2 * $apb_level + 1}]] getBBox] yMin]
set apb_bottom [[[lindex $slices [expr {2 * $apb_level + 3}]] getBBox] yMax]
set core [$block getCoreArea]
set cut [keep_rows $apb_top $stack_top $spine_x0 $spine_x1]
incr cut [keep_rows $stack_bottom $apb_bottom $spine_x0 $spine_x1]
set apb_reach 30000
# The APB wires cross the channel to the spine, about 200 um. Their repeaters get a short block of
# rows halfway across; without it, legalization put them at the spine's edge, and the port
# buffers drove the whole length at 370 ps of slew.
set repeater_x [expr {([$core xMin] + $spine_x0) / 2}]
set repeater_width 15000
incr cut [keep_rows $apb_bottom $apb_top [$core xMin] [expr {[$core xMin] + $apb_reach}] \
  [expr {$repeater_x - $repeater_width / 2}] [expr {$repeater_x + $repeater_width / 2}] $spine_x0 $spine_x1]
puts "rows cut back beside the slices: $cut"

write_stage macro_place
