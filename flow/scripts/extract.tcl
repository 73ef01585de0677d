source [file dirname [info script]]/open.tcl

# Extraction rewrites the wires that it reads and drops the router's
# patches, so it runs in a session of its own that saves nothing but the
# SPEF. The kit has one set of extraction rules, which serves every corner.
read_db $build_dir/$::env(EXTRACT_STAGE).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$::env(EXTRACT_STAGE).spef
