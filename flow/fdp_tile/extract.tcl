source [file dirname [info script]]/setup.tcl
set stage $::env(TILE_EXTRACT)
read_stage $stage

# Extraction rewrites the routed wires and drops the router's patches, so it runs in a session
# of its own and the database is not written back.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
