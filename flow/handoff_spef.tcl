# Hand-off parasitics of a routed level, extracted with one rule set

source [file dirname [info script]]/common.tcl
read_db $build_dir/11_final.odb

set rules $::env(EXTRACTION_RULES)
if {[file pathtype $rules] ne "absolute"} {
  set rules $platform_dir/$rules
}
extract_parasitics -ext_model_file $rules
write_spef $::env(SPEF_FILE)
