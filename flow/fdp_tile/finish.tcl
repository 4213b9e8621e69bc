source [file dirname [info script]]/setup.tcl
read_stage flavour_swap
set block [ord::get_db_block]

# SLICE ABSTRACT
# The slice keeps the blockages of the abstract that the tile was placed with, and the repair on
# routed wires added those of the finished slice's abstract, so the layout's abstract is the
# union of the two and differs from the one that sign-off reads (12 differences, tile run 9).
# The slice now takes exactly the finished slice's blockages. A routing-layer blockage that goes
# must lie within one that stays, so that no wire can come to stand where the slice has metal.
set slice [[ord::get_db] findMaster $slice_master]
set lef [open $slice_views/fdp_slice.lef]
set lef_text [read $lef]
close $lef
if {![regexp {\n\s*OBS\s*\n(.*?)\n\s*END\s*\n} $lef_text -> obs_text]} {
  error "no OBS section in $slice_views/fdp_slice.lef"
}
set dbu [$block getDbUnitsPerMicron]
set wanted {}
set layer ""
foreach line [split $obs_text \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} continue
  if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    lappend wanted [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]]
    continue
  }
  if {[string trim $line] ne ""} { error "unread line in the slice abstract's OBS: $line" }
}
set removed 0
foreach box [$slice getObstructions] {
  set tech_layer [$box getTechLayer]
  set old [list [$tech_layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$old ni $wanted && [$tech_layer getType] eq "ROUTING"} {
    set covered 0
    foreach rect $wanted {
      lassign $rect name x0 y0 x1 y1
      if {$name eq [lindex $old 0] && $x0 <= [lindex $old 1] && $y0 <= [lindex $old 2] &&
          $x1 >= [lindex $old 3] && $y1 >= [lindex $old 4]} { set covered 1 }
    }
    if {!$covered} { error "slice blockage $old lies outside the finished slice's abstract" }
  }
  odb::dbBox_destroy $box
  incr removed
}
foreach rect $wanted {
  odb::dbBox_create $slice [[ord::get_db_tech] findLayer [lindex $rect 0]] {*}[lrange $rect 1 end]
}
puts "slice abstract: $removed blockages replaced by the [llength $wanted] of $slice_views/fdp_slice.lef"

# FILL
# Every free site gets a filler, so that each row's wells run unbroken from tap to tap. The
# placer wants fillers of each threshold flavour that the rows hold.
filler_placement [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
check_placement -verbose
global_connect
check_supplies
write_stage finish

# HAND-OFF VIEWS
# Every view is written under a temporary name and renamed at the end, the database last, so
# that a stopped run leaves no partial set. The database and DEF are written ahead of
# extraction, which drops the router's patches.
write_db $build_dir/final.odb.part
write_def $build_dir/final.def.part
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical [$master getName] }
}
write_verilog -remove_cells [lsort -unique $physical] $build_dir/final.v.part

# EXTRACTION
# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef.part

foreach view {spef v def odb} {
  file rename -force $build_dir/final.$view.part $build_dir/final.$view
}
