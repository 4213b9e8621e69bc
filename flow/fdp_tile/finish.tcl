source [file dirname [info script]]/setup.tcl
read_stage flavour_swap
set block [ord::get_db_block]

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
