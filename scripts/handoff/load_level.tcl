# The kit's libraries put timing groups on some output pins; the reader skips them.
suppress_msg 1212

# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib

# NETLISTS
# The hand-off netlists, the tile with every slice's own netlist in it.
set netlists [list $views/fdp_slice/fdp_slice.v]
if {$level eq "fdp_tile"} {
  lappend netlists $views/fdp_tile/fdp_tile.v
}
foreach file [concat $netlists $views/fdp_slice/fdp_slice_$corner.spef $views/$level/${level}_$corner.spef] {
  if {![file isfile $file]} { error "missing input $file" }
}
foreach netlist $netlists { read_verilog $netlist }
link_design $level

# PARASITICS
# The slice's SPEF goes to each of its instances in the tile.
proc read_level_parasitics {} {
  global views level corner
  read_spef $views/$level/${level}_$corner.spef
  if {$level eq "fdp_tile"} {
    set slices [get_cells -filter "ref_name == fdp_slice" *]
    if {![llength $slices]} { error "no fdp_slice instance in the tile" }
    foreach slice $slices {
      read_spef -path [get_full_name $slice] $views/fdp_slice/fdp_slice_$corner.spef
    }
  }
}
read_level_parasitics
