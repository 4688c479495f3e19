# Synthesis of one level with gatesyn
# gatesyn tools/synth.tcl DESIGN_JSON SDC OUT_DIR [BLACK_BOXES]

lassign $argv design_file sdc_file out_dir boxes
file mkdir $out_dir

# Sources from the design file
set handle [open $design_file]
set design [read $handle]
close $handle
if {![regexp {"top"\s*:\s*"([^"]+)"} $design -> top]} {
  error "synth.tcl: no top in $design_file"
}
proc json_list {text key} {
  if {![regexp "\"$key\"\\s*:\\s*\\\[(\[^\]\]*)\\\]" $text -> body]} {
    return {}
  }
  return [regexp -all -inline {[^\s",]+} $body]
}
set macros {fakeram_256x128 fakeram_256x64 fakeram7_128x64}

# The SRAM models stand in for simulation only, the Liberty cells are mapped
set sources {}
foreach source [json_list $design files] {
  if {[file rootname [file tail $source]] ni $macros} {
    lappend sources $source
  }
}
set handle [open $out_dir/synth.files w]
puts $handle [join $sources \n]
close $handle

# Libraries
# RVT comes first, so it sets the units, and flops and clock gates stay RVT
set lib_dir $env(ASAP7_LIB)
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# Cells the layout can't use
# Plain flops must have a scan twin (SDFH) for the swap after the floorplan, and fractional
# drives are barred as in the platform.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* DHL* DLL*
  DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL}

# Registers as written
set_thread_count 4
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set resets {}
if {[regexp {"reset"\s*:\s*\{[^\}]*"port"\s*:\s*"([^"]+)"} $design -> port]} {
  lappend resets $port
}
if {[regexp {"more_resets"\s*:\s*\[([^\]]*)\]} $design -> more]} {
  foreach {-> port} [regexp -all -inline {"port"\s*:\s*"([^"]+)"} $more] {
    lappend resets $port
  }
}
if {[llength $resets]} {
  set_reset_inputs $resets
}
set read_options [list -top $top]
foreach box $boxes {
  lappend read_options -blackbox $box
}
foreach include [json_list $design inc] {
  lappend read_options -include $include
}
read_rtl {*}$read_options {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# Instantiated clock gates stay, also those that are always open
set clock_gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
puts "synth.tcl: [llength $clock_gates] instantiated clock gates kept"
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# Synthesis
# A late derate on top of the SDC's leaves room for the scan muxes and what placement loses.
# SLVT is priced at 10% over its twin (0.04 by default), which halved its share in the gate
# (19% to 12%) at no cost in slack there.
set_layout_estimate -figures {derate 0.05 leak_price 0.1}
synthesize -stages $out_dir/stages
report_results > $out_dir/synth_results.txt
report_checks -path_count 4 > $out_dir/synth_paths.txt
report_cell_usage > $out_dir/synth_cells.txt
report_check_types > $out_dir/synth_electrical.txt
write_netlist $out_dir/synth.v
write_register_record $out_dir/synth_registers.tsv
