# parasitics of a routed stage, in a session of its own, since extraction
# drops the router's patches from the database that it reads
source [file dirname [info script]]/open.tcl

set stage $::env(STAGE)
read_db $build/$stage.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage.spef
