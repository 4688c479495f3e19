# Hand-off constraints of a routed level, one mode, revision and corner a session

source [file dirname [info script]]/common.tcl
read_libraries
read_db $build_dir/11_final.odb
read_spef $::env(SPEF_FILE)

set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
set ::DESIGN_REVISION $::env(DESIGN_REVISION)
read_constraints
write_sdc -no_timestamp $::env(SDC_OUT)
