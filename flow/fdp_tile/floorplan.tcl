source [file dirname [info script]]/setup.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $slice_views/$slice_master.lef
read_verilog $build_dir/synth.v
link_design fdp_tile

# SPINE CELL AREA
# Standard cells as synthesized, plus what the scan swap will add to every flop but the synchronizers.
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set scan_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt] && ![is_synchronizer $inst]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_area [expr {$scan_area + [$twin getWidth] * [$twin getHeight] / 1e6 - $area}]
    incr flops
  }
}
set slices [find_slices]
set levels [expr {[llength $slices] / 2}]
set slice [[lindex $slices 0] getMaster]
set slice_width [expr {[$slice getWidth] / 1e3}]
set slice_height [expr {[$slice getHeight] / 1e3}]

# SPINE WIDTH BY CELLS
# The spine column beside the slices holds the spine's cells at the utilization planned for the
# routed slice, after the same growth from the scan netlist to routing.
set routed_utilization 0.53
set growth 1.15
set routed_area [expr {($cell_area + $scan_area) * $growth}]
set stack_height [expr {$levels * $slice_height + ($levels - 1) * $channel}]
set width_by_cells [expr {$routed_area / $routed_utilization / $stack_height}]

# SPINE WIDTH BY WIRING
# The busiest cut across the spine carries the network data and handshakes, the load bus, the
# result streams of one half and the scan wires of every slice above the southern pair. These
# get 30% of the vertical tracks on M3, M5 and M7; the rest goes to pin access, local nets, the
# straps and the global router's margin. A first floorplan with half of M3 and M5 alone for the
# first three groups overflowed along the spine. With 40% (tile run 5, a spine of 34.9 um), the
# global router put 1,253 vertical wires across the busiest cut, 1.4 times the count below, with
# M3 at 69% of its tracks where it also serves the cells' pins; detailed routing then took 1 to
# 1.5 hours an iteration, held up by regions along the spine.
set bus_inputs 0
set stream_outputs 0
set scan_pins 0
foreach mterm [$slice getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL" || [$mterm getName] eq "clk"} continue
  if {[regexp {^scan_(in|out)\[} [$mterm getName]]} {
    incr scan_pins
  } elseif {[$mterm getIoType] eq "INPUT"} {
    incr bus_inputs
  } else {
    incr stream_outputs
  }
}
set network_pins [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] noc_*]]
set wires [expr {$network_pins + $bus_inputs + $levels * $stream_outputs + 2 * ($levels - 1) * $scan_pins}]
set tracks_per_um [expr {0.3 * (1 / 0.036 + 1 / 0.048 + 1 / 0.064)}]
set width_by_wiring [expr {$wires / $tracks_per_um}]

set site_width 0.054
set row_height 0.270
set spine_width [expr {max($width_by_cells, $width_by_wiring)}]
set governed_by [expr {$width_by_cells >= $width_by_wiring ? "cells" : "wiring"}]

# SPINE WIDTH BY THE GRID
# The two slice columns stand a whole number of M7 strap pitches apart, centre to centre, so that
# every slice sees the same M7 straps relative to its own outline. Sign-off feeds a slice's
# supply pins at their centres, on the slice's centre line; in tile run 6, with 245.4 um between
# the centre lines, the east column's centre lines fell between two VDD straps, and its slices
# dropped 18.7 mV at the pins against 12.5 mV in the west column. The M7 pitch, 5.4 um, is 100
# sites, so the spine stays on the site grid.
set strap_pitch [strap M7 pitch]
set spine_width [expr {ceil(($slice_width + $spine_width) / $strap_pitch - 1e-9) * $strap_pitch - $slice_width}]
set spine_width [expr {round($spine_width / $site_width) * $site_width}]
set governed_by "$governed_by, then widened to a whole M7 pitch between the slice columns' centres"

# OUTLINE
# Slices stand on the M4 track pitch, so that their pins meet the tile's tracks.
set track 0.048
set pitch_y [expr {round(($slice_height + $channel) / $track) * $track}]
set south [expr {round($south_strip / $track) * $track}]
set width [expr {2 * ($edge_margin + $slice_width) + $spine_width}]
set width [expr {ceil($width / $site_width - 1e-9) * $site_width}]
set height [expr {$south + ($levels - 1) * $pitch_y + $slice_height + $north_strip}]
set height [expr {ceil($height / $row_height - 1e-9) * $row_height}]

set report [open $build_dir/floorplan.rpt w]
foreach {label value} [list \
  "spine cells, synthesized (um2)" [format %.1f $cell_area] \
  "spine scan flops" $flops \
  "scan swap adds (um2)" [format %.1f $scan_area] \
  "growth to routing" $growth \
  "spine cells, routed (um2)" [format %.1f $routed_area] \
  "slices" "[llength $slices] in two rows of $levels" \
  "slice outline (um)" [format "%.3f x %.3f" $slice_width $slice_height] \
  "slice stack (um)" [format %.3f $stack_height] \
  "spine width by cells at [format %.0f%% [expr {100 * $routed_utilization}]] (um)" [format %.2f $width_by_cells] \
  "wires along the spine" $wires \
  "spine width by wiring (um)" [format %.2f $width_by_wiring] \
  "spine width (um)" "[format %.3f $spine_width], set by $governed_by" \
  "channel (um)" [format %.3f [expr {$pitch_y - $slice_height}]] \
  "margins east and west, north, south (um)" [format "%.1f, %.1f, %.3f" $edge_margin $north_strip $south] \
  "outline (um)" [format "%.3f x %.3f" $width $height]] {
  puts $report [format "%-44s %s" $label $value]
}
close $report
puts [exec cat $build_dir/floorplan.rpt]

if {[expr {$pitch_y - $slice_height}] > 12.0} {
  error "channels of [format %.3f [expr {$pitch_y - $slice_height}]] um are wider than 12 um"
}

# A two-row margin keeps the outer rails, and their vias, inside the die.
set margin_x [expr {4 * $site_width}]
set margin_y [expr {2 * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl

write_stage floorplan
