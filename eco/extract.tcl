# Parasitics of a written DEF by OpenROAD's extractor, the one that sign-off runs

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Cut resistances from the platform's estimate settings, which give them in kilohms
set tech [ord::get_db_tech]
set settings [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $settings] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
    [$tech findLayer $via] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $settings

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(EXTRACT_SPEF)
