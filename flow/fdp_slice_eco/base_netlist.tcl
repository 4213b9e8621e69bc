read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]

set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical [$master getName] }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(ECO_NETLIST)
