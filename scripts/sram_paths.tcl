# SRAM PATHS
# The slice's worst setup path at SS from an SRAM output and into an SRAM input, and its worst
# hold path at FF into an SRAM input, on the final database with its SPEF. These paths rest on
# the SRAM's typical-only view, so the integration notes give them as estimates. An analysis for
# those notes, not a check.
#   SLICE_BUILD=build/fdp_slice FLOW_HOME=... openroad -no_init -exit scripts/sram_paths.tcl
source [file dirname [info script]]/../flow/fdp_slice/setup.tcl
read_db $build_dir/final.odb
read_corner_libraries {SS FF}
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/final.spef
}
read_constraints_on_tree func

set sram_pins [get_pins -of_objects [get_cells -hierarchical *u_macro]]
set sram_outputs [lmap pin $sram_pins { if {[get_property $pin direction] ne "output"} continue; set pin }]
set sram_inputs [lmap pin $sram_pins {
  if {[get_property $pin direction] ne "input" || [get_name $pin] eq "clk"} continue
  set pin
}]
if {[llength $sram_outputs] == 0 || [llength $sram_inputs] == 0} { error "no SRAM pins found" }
puts "SRAM pins: [llength $sram_outputs] outputs, [llength $sram_inputs] data inputs"
report_checks -path_delay max -scenes SS -from $sram_outputs -format end -group_path_count 3
report_checks -path_delay max -scenes SS -to $sram_inputs -format end -group_path_count 3
report_checks -path_delay min -scenes FF -to $sram_inputs -format end -group_path_count 3
report_checks -path_delay max -scenes SS -digits 1
report_checks -path_delay min -scenes FF -digits 1
