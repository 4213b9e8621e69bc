source [file dirname [info script]]/setup.tcl
read_stage route_clean
set block [ord::get_db_block]

# FILL
# Every free site gets a filler or decap of the flavour beside it, so that each row's wells and
# implants run unbroken from tap to tap.
set fill_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$} [$master getName]]} { lappend fill_masters [$master getName] }
  }
}
filler_placement $fill_masters
check_placement -verbose
global_connect
check_supplies
write_stage finish

# HAND-OFF VIEWS
# The tile flow takes the views up as soon as final.odb appears, so every view is written under
# a temporary name and renamed at the end, the database last. The database and DEF are written
# ahead of extraction, which drops the router's patches.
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
