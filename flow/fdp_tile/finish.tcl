source [file dirname [info script]]/setup.tcl
read_stage hold_swap
set block [ord::get_db_block]

# SLICE ABSTRACT
# The tile was placed on the abstract of the slice after its tree, and the repair on routed wires
# added the finished slice's blockages to it, so that every wire keeps out of both. The master
# then holds the union of the two, which differs from the finished slice's abstract that
# sign-off reads (12 differences, tile run 9), and OpenDB keeps a master's obstructions when they
# are destroyed one by one. So the slices are moved onto a master read from the finished
# abstract, in a library of its own, and the old master and its library go. The wires stand
# clear of the finished blockages, which are a part of the union.
set db [ord::get_db]
set old_master [$db findMaster $slice_master]
set old_library [$old_master getLib]
# The copy stays out of the DEF's folder, where the GDS writer reads every LEF.
file mkdir $build_dir/finished_abstract
set copy $build_dir/finished_abstract/fdp_slice_finished.lef
file copy -force $slice_views/fdp_slice.lef $copy
read_lef -library $copy
set library [$db findLib [file rootname [file tail $copy]]]
if {$library eq "NULL"} { error "no library from $copy" }
set master [$library findMaster $slice_master]
if {$master eq "NULL"} { error "$slice_views/fdp_slice.lef has no MACRO $slice_master" }
proc connections {inst} {
  lsort [lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    list [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }]
}
set moved 0
foreach inst [find_slices] {
  set before [connections $inst]
  if {![$inst swapMaster $master]} { error "[$inst getName] does not take the finished abstract" }
  if {[connections $inst] ne $before} { error "[$inst getName] changed its connections on the new abstract" }
  incr moved
}
odb::dbMaster_destroy $old_master
if {[llength [$old_library getMasters]] == 0} { odb::dbLib_destroy $old_library }
if {[$db findMaster $slice_master] ne $master} { error "$slice_master is still found in another library" }
puts "slice abstract: $moved slices on the finished abstract, [llength [$master getObstructions]] blockages"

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
