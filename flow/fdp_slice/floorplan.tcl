source [file dirname [info script]]/setup.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$sram_master.lef
read_verilog $build_dir/synth.v
link_design fdp_slice

# CELL AREA
# Standard cells as synthesized, plus what the scan swap will add to every flop.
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
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_area [expr {$scan_area + [$twin getWidth] * [$twin getHeight] / 1e6 - $area}]
    incr flops
  }
}
set srams [find_srams]
set sram [[lindex $srams 0] getMaster]
set sram_width [expr {[$sram getWidth] / 1e3}]
set sram_height [expr {[$sram getHeight] / 1e3}]
set sram_area [expr {[llength $srams] * $sram_width * $sram_height}]

# OUTLINE
# Utilization is standard-cell area over the core less the SRAMs. The scan netlist grew by 4.6%
# up to global route in slice run 4 (clock tree, hold buffers, repair after the tree). We allow
# 4%, so that the routed slice comes out at 53% or a little above.
set routed_utilization 0.53
set growth 1.04
set routed_area [expr {($cell_area + $scan_area) * $growth}]
set core_area [expr {$routed_area / $routed_utilization + $sram_area}]

# Height: the SRAMs stand upright with a few rows above and below, and the aspect stays
# at most 2. Width: the area, but no less than three pairs and three narrow columns.
set site_width 0.054
set row_height 0.270
set band 2.16
set height [expr {max(sqrt($core_area / 2.0), $sram_height + 2 * ($sram_halo + $band))}]
set height [expr {ceil($height / (2 * $row_height) - 1e-9) * 2 * $row_height}]
set width [expr {$core_area / $height}]
set pairs_width [expr {3 * (2 * $sram_width + $sram_channel)}]
set width_min [expr {$pairs_width + 3 * $column_min}]
set governed_by area
if {$width < $width_min} {
  set width $width_min
  set governed_by "SRAM row"
}
set width [expr {ceil($width / $site_width - 1e-9) * $site_width}]
while {$width / $height > 2.0} {
  set height [expr {$height + 2 * $row_height}]
}

# FROZEN OUTLINE
# The outline was frozen with the RTL: core 198.396 x 99.360 um, die 198.828 x 100.440 um,
# and the tile is built around it. The estimate above only reports what the netlist would ask
# for: in slice run 10 a netlist 23 um2 larger moved it by two rows.
set estimate [format "%.3f x %.3f" $width $height]
set width 198.396
set height 99.360
set aspect [expr {$width / $height}]
set utilization [expr {$routed_area / ($width * $height - $sram_area)}]

set report [open $build_dir/floorplan.rpt w]
foreach {label value} [list \
  "standard cells, synthesized (um2)" [format %.1f $cell_area] \
  "flops" $flops \
  "scan swap adds (um2)" [format %.1f $scan_area] \
  "growth to routing" $growth \
  "standard cells, routed (um2)" [format %.1f $routed_area] \
  "SRAMs (um2)" [format %.1f $sram_area] \
  "core (um2)" [format %.1f [expr {$width * $height}]] \
  "outline from the area (um)" $estimate \
  "width set by" $governed_by \
  "frozen outline (um)" [format "%.3f x %.3f" $width $height] \
  "aspect ratio" [format %.2f $aspect] \
  "routed utilization" [format %.1f%% [expr {100 * $utilization}]]] {
  puts $report [format "%-36s %s" $label $value]
}
close $report
puts [exec cat $build_dir/floorplan.rpt]

if {$aspect < 1.5 || $aspect > 2.0} {
  error "aspect ratio [format %.2f $aspect] is outside 1.5 to 2"
}

# A margin of two rows and four sites keeps the outer rails, and their vias, inside the die.
set margin_x [expr {4 * $site_width}]
set margin_y [expr {2 * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$width + $margin_x}] [expr {$height + $margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl

write_stage floorplan
